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

    logic         ready_q;
    logic         load_bank_q;
    logic [1:0]   beat_q;
    logic [7:0]   count_q [2];
    logic [1:0]   in_use_q;
    logic [15:0]  errors_q;
    logic         write_valid_q;
    logic [1:0]   write_beat_q;
    logic [7:0]   write_address_q;
    logic [127:0] write_data_q;

    logic         accept;
    logic [6:0]   load_subcarrier;
    logic         tag_error;
    logic         last_beat;
    logic         bank_complete;
    logic [7:0]   count_next [2];
    logic         load_bank_next;

    // LOAD POSITION
    assign accept = chn_valid & chn_ready;
    assign load_subcarrier = count_q[load_bank_q][6:0];
    assign last_beat = (beat_q == 2'd2);
    assign bank_complete = accept & last_beat & (load_subcarrier == 7'd127);

    assign tag_error = (chn_tag[15] != load_bank_q)
                     | (chn_tag[8:7] != beat_q)
                     | (chn_tag[6:0] != load_subcarrier);

    always_comb begin
        count_next[0] = count_q[0];
        count_next[1] = count_q[1];
        if (accept && last_beat)
            count_next[load_bank_q] = count_q[load_bank_q] + 8'd1;
        if (retire)
            count_next[retire_bank] = 8'd0;
    end

    assign load_bank_next = bank_complete ? ~load_bank_q : load_bank_q;

    // BANK STATE
    always_ff @(posedge clk) begin
        if (reset) begin
            load_bank_q <= 1'b0;
            beat_q <= 2'd0;
            count_q[0] <= 8'd0;
            count_q[1] <= 8'd0;
            in_use_q <= 2'b00;
            errors_q <= 16'd0;
        end else begin
            load_bank_q <= load_bank_next;
            count_q[0] <= count_next[0];
            count_q[1] <= count_next[1];
            if (accept)
                beat_q <= last_beat ? 2'd0 : beat_q + 2'd1;
            if (accept && tag_error && errors_q != 16'hFFFF)
                errors_q <= errors_q + 16'd1;
            if (window_start)
                in_use_q[window_bank] <= 1'b1;
            if (retire)
                in_use_q[retire_bank] <= 1'b0;
        end
    end

    // Ready is low in the cycle before phase 0, so the write of a beat never
    // meets the issue read of the three macros.
    always_ff @(posedge clk) begin
        if (reset)
            ready_q <= 1'b1;
        else
            ready_q <= (phase != 4'(SLOT - 2)) & ~count_next[load_bank_next][7];
    end

    assign chn_ready = ready_q & ~reset;
    assign loaded_count = {count_q[1], count_q[0]};
    assign bank_in_use = in_use_q;
    assign error_count = errors_q;

    // BEAT WRITE
    always_ff @(posedge clk) begin
        if (reset)
            write_valid_q <= 1'b0;
        else
            write_valid_q <= accept;
    end

    always_ff @(posedge clk) begin
        if (accept) begin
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
