// Channel port, bank load order and the three channel memories.
module mdet_channel_write #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic [3:0]   phase,

    // CHANNEL PORT
    input  logic         chn_valid,
    output logic         chn_ready,
    input  logic [127:0] chn_data,
    input  logic [15:0]  chn_tag,

    // BANK STATE
    input  logic         window_start,
    input  logic         window_bank,
    input  logic         retire,
    input  logic         retire_bank,
    output logic [15:0]  loaded_count,  // complete subcarriers of bank b at [8b +: 8]
    output logic [1:0]   bank_in_use,

    // READ PORT
    input  logic         read_enable,
    input  logic [7:0]   read_address,
    output logic [383:0] read_data,

    output logic [15:0]  error_count
);

    localparam int SLOT = 16 / LANES;

    logic         reset_q;
    logic         ready_q;
    logic         load_bank_q;
    logic [1:0]   beat_q;
    logic [1:0][7:0] count_q;
    logic [1:0]   in_use_q;
    logic [15:0]  errors_q;
    logic         error_pending_q;
    logic         write_valid_q;
    logic [1:0]   write_beat_q;
    logic [7:0]   write_address_q;
    logic [127:0] write_data_q;

    logic         accept;
    logic         ready_next;
    logic         beat_hold;            // copy of ~ready_q for the beat capture
    logic         beat_accept;
    logic         last_beat;
    logic         last_subcarrier;
    logic         tag_error;
    logic         errors_open;

    // Candidates formed from registers alone, one for a taken beat and one for
    // none. chn_valid arrives late in the cycle, so it only selects between
    // them. Keep stops synthesis from merging the select back into the logic.
    (* keep *) logic [6:0]  load_subcarrier;
    (* keep *) logic [1:0][7:0] count_increment;
    (* keep *) logic [1:0][7:0] count_kept;
    (* keep *) logic [1:0][7:0] count_taken;
    (* keep *) logic        load_bank_taken;
    (* keep *) logic [1:0]  beat_taken;
    (* keep *) logic        ready_kept;
    (* keep *) logic        ready_taken;

    // LOCAL RESET
    // The state clears from a copy of the synchronized reset, one cycle late.
    // chn_ready stays low while either is high, so no beat is taken in the
    // cycle after the reset, which the copy still clears.
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // LOAD POSITION
    assign accept = chn_valid & chn_ready;
    assign load_subcarrier = count_q[load_bank_q][6:0];
    assign last_beat = (beat_q == 2'd2);
    assign last_subcarrier = (load_subcarrier == 7'd127);

    assign tag_error = (chn_tag[15] != load_bank_q)
                     | (chn_tag[8:7] != beat_q)
                     | (chn_tag[6:0] != load_subcarrier);

    // NEXT LOAD POSITION
    for (genvar b = 0; b < 2; b++) begin : gen_count
        logic clear;
        logic step;

        assign clear = retire & (retire_bank == 1'(b));
        assign step = last_beat & (load_bank_q == 1'(b));
        assign count_increment[b] = count_q[b] + 8'd1;
        assign count_kept[b] = clear ? 8'd0 : count_q[b];
        assign count_taken[b] = clear ? 8'd0 : step ? count_increment[b] : count_q[b];
    end

    assign load_bank_taken = (last_beat & last_subcarrier) ? ~load_bank_q : load_bank_q;
    assign beat_taken = last_beat ? 2'd0 : beat_q + 2'd1;

    // Ready is low in the cycle before phase 0, so the write of a beat never
    // meets the issue read of the three macros.
    assign ready_kept = (phase != 4'(SLOT - 2)) & ~count_kept[load_bank_q][7];
    assign ready_taken = (phase != 4'(SLOT - 2)) & ~count_taken[load_bank_taken][7];

    // BANK STATE
    always_ff @(posedge clk) begin
        if (reset_q) begin
            load_bank_q <= 1'b0;
            beat_q <= 2'd0;
            count_q[0] <= 8'd0;
            count_q[1] <= 8'd0;
            in_use_q <= 2'b00;
        end else begin
            load_bank_q <= accept ? load_bank_taken : load_bank_q;
            count_q[0] <= accept ? count_taken[0] : count_kept[0];
            count_q[1] <= accept ? count_taken[1] : count_kept[1];
            if (accept)
                beat_q <= beat_taken;
            if (window_start)
                in_use_q[window_bank] <= 1'b1;
            if (retire)
                in_use_q[retire_bank] <= 1'b0;
        end
    end

    assign ready_next = accept ? ready_taken : ready_kept;

    always_ff @(posedge clk) begin
        if (reset_q)
            ready_q <= 1'b1;
        else
            ready_q <= ready_next;
    end

    // The beat capture takes its accept from its own copy of ready, so its
    // wide enable tree does not sit in front of the state flops. In reset it
    // can capture a beat that is not taken, which is never written because
    // write_valid_q stays low.
    mdet_valid_copy u_beat_hold (
        .clk   (clk),
        .reset (reset_q),
        .d     (~ready_next),
        .q     (beat_hold)
    );

    assign beat_accept = chn_valid & ~beat_hold;

    assign chn_ready = ready_q & ~(reset | reset_q);
    assign loaded_count = {count_q[1], count_q[0]};
    assign bank_in_use = in_use_q;

    // TAG ERRORS
    // A tag error is registered first and added to the count one cycle later,
    // so the late tag meets only its compare. The pending error is added back
    // at the output, so error_count, which only the counter snapshot reads,
    // holds exactly the value of a direct count in every cycle.
    always_ff @(posedge clk) begin
        if (reset_q) begin
            error_pending_q <= 1'b0;
            errors_q <= 16'd0;
        end else begin
            error_pending_q <= accept & tag_error;
            if (error_pending_q && errors_open)
                errors_q <= errors_q + 16'd1;
        end
    end

    assign errors_open = (errors_q != 16'hFFFF);
    assign error_count = errors_open ? errors_q + 16'(error_pending_q) : errors_q;

    // BEAT WRITE
    always_ff @(posedge clk) begin
        if (reset_q)
            write_valid_q <= 1'b0;
        else
            write_valid_q <= accept;
    end

    always_ff @(posedge clk) begin
        if (beat_accept) begin
            write_beat_q <= beat_q;
            write_address_q <= {load_bank_q, load_subcarrier};
            write_data_q <= chn_data;
        end
    end

    // MEMORIES
    for (genvar k = 0; k < 3; k++) begin : gen_channel_ram
        logic write;

        assign write = write_valid_q & (write_beat_q == 2'(k));

        mdet_sram_256x128 u_ram (
            .clk        (clk),
            .enable     (read_enable | write),
            .write      (write),
            .address    (write ? write_address_q : read_address),
            .write_data (write_data_q),
            .read_data  (read_data[128*k +: 128])
        );
    end

endmodule
