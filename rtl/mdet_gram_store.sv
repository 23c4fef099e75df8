// Gram memories and the write of computed Gram matrices.
module mdet_gram_store (
    input  logic         clk,
    input  logic         reset,
    input  logic [3:0]   phase,

    // READ PORT
    input  logic         read_enable,       // phase 0 of a slot
    input  logic [6:0]   read_subcarrier,   // held for both reads
    output logic [255:0] read_data,

    // COMPUTED GRAM
    input  logic         gram_valid,
    input  logic         gram_write,
    input  logic [6:0]   gram_subcarrier,
    input  logic [287:0] gram_in
);

    logic         reset_q;
    logic         second_read_q;
    logic         armed_q;
    logic         second_write_q;
    logic [6:0]   write_subcarrier_q;
    logic [31:0]  write_high_q;

    logic         armed;
    logic         first_write;

    // LOCAL RESET
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // READ SEQUENCE
    always_ff @(posedge clk) begin
        if (reset_q)
            second_read_q <= 1'b0;
        else
            second_read_q <= read_enable;
    end

    // WRITE SEQUENCE
    // Word 0 goes straight from the unit's output register, which holds for a
    // whole slot. Word 1 is kept here because its write can fall in the cycle
    // the unit presents the next RE.
    assign armed = (gram_valid & gram_write) | armed_q;
    assign first_write = armed & (phase == 4'd2);

    always_ff @(posedge clk) begin
        if (reset_q) begin
            armed_q <= 1'b0;
            second_write_q <= 1'b0;
        end else begin
            armed_q <= armed & ~first_write;
            second_write_q <= first_write;
        end
    end

    always_ff @(posedge clk) begin
        if (first_write) begin
            write_subcarrier_q <= gram_subcarrier;
            write_high_q <= gram_in[287:256];
        end
    end

    // MEMORIES
    for (genvar k = 0; k < 2; k++) begin : gen_gram_ram
        logic         enable;
        logic         write;
        logic [7:0]   address;
        logic [127:0] write_data;

        always_comb begin
            enable = 1'b0;
            write = 1'b0;
            address = {read_subcarrier, 1'b0};
            write_data = gram_in[128*k +: 128];
            if (read_enable) begin
                enable = 1'b1;
            end else if (second_read_q) begin
                enable = (k == 0);
                address = {read_subcarrier, 1'b1};
            end else if (first_write) begin
                enable = 1'b1;
                write = 1'b1;
                address = {gram_subcarrier, 1'b0};
            end else if (second_write_q) begin
                enable = 1'b1;
                write = 1'b1;
                address = {write_subcarrier_q, 1'b1};
                write_data = (k == 0) ? {96'b0, write_high_q} : 128'b0;
            end
        end

        mdet_sram_256x128 u_ram (
            .clk        (clk),
            .enable     (enable),
            .write      (write),
            .address    (address),
            .write_data (write_data),
            .read_data  (read_data[128*k +: 128])
        );
    end

endmodule
