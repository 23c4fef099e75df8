// Prior port, prior write buffer with forwarding, and the two prior memories.
module mdet_prior_write (
    input  logic        clk,
    input  logic        reset,
    input  logic [3:0]  phase,

    // PRIOR PORT
    input  logic        pri_valid,
    output logic        pri_ready,
    input  logic [63:0] pri_data,
    input  logic [15:0] pri_tag,

    // ISSUE
    input  logic        issue_valid,
    input  logic [10:0] issue_index,
    input  logic [3:0]  issue_pass,
    output logic [68:0] prior_word   // {bank, pass, priors}, one cycle after issue_valid
);

    localparam int DEPTH = 4;

    logic [DEPTH-1:0][10:0] entry_index_q;
    logic [DEPTH-1:0]       entry_bank_q;
    logic [DEPTH-1:0][3:0]  entry_pass_q;
    logic [DEPTH-1:0][63:0] entry_data_q;
    logic        reset_q;
    logic [2:0]  count_q;
    logic        ready_q;
    logic        forward_hit_q;
    logic [68:0] forward_word_q;

    logic        accept;
    logic        drain;
    logic [2:0]  write_position;
    logic [2:0]  count_next;
    logic        forward_hit;
    logic [68:0] forward_word;
    logic        ram_enable;
    logic        ram_write;
    logic [10:0] ram_address;
    logic [77:0] ram_write_data;
    logic [77:0] ram_read_data;

    // LOCAL RESET
    // As in the channel write path, pri_ready stays low in the cycle after
    // the reset, while the buffer still clears from the copy.
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // BUFFER
    assign accept = pri_valid & pri_ready;
    assign drain = (phase != 4'd0) & (count_q != 3'd0);
    assign write_position = count_q - {2'b0, drain};
    assign count_next = write_position + {2'b0, accept};

    always_ff @(posedge clk) begin
        for (int k = 0; k < DEPTH; k++) begin
            if (accept && write_position == 3'(k)) begin
                entry_index_q[k] <= pri_tag[10:0];
                entry_bank_q[k] <= pri_tag[15];
                entry_pass_q[k] <= pri_tag[14:11];
                entry_data_q[k] <= pri_data;
            end else if (drain && k < DEPTH - 1) begin
                entry_index_q[k] <= entry_index_q[k + 1];
                entry_bank_q[k] <= entry_bank_q[k + 1];
                entry_pass_q[k] <= entry_pass_q[k + 1];
                entry_data_q[k] <= entry_data_q[k + 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_q) begin
            count_q <= 3'd0;
            ready_q <= 1'b1;
        end else begin
            count_q <= count_next;
            ready_q <= (count_next != 3'(DEPTH));
        end
    end

    assign pri_ready = ready_q & ~(reset | reset_q);

    // FORWARDING
    // Entries sit in arrival order, so the highest matching position is the
    // youngest prior for the RE.
    always_comb begin
        forward_hit = 1'b0;
        forward_word = {entry_bank_q[0], entry_pass_q[0], entry_data_q[0]};
        for (int k = 0; k < DEPTH; k++) begin
            if (3'(k) < count_q && entry_index_q[k] == issue_index) begin
                forward_hit = 1'b1;
                forward_word = {entry_bank_q[k], entry_pass_q[k], entry_data_q[k]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_q)
            forward_hit_q <= 1'b0;
        else
            forward_hit_q <= issue_valid & forward_hit;
    end

    always_ff @(posedge clk) begin
        if (issue_valid)
            forward_word_q <= forward_word;
    end

    assign prior_word = forward_hit_q ? forward_word_q : ram_read_data[68:0];

    // MEMORY PORT
    // Phase 0 belongs to the issue: an iterated pass reads its entry and a
    // pass-0 RE clears it to pass 0. The buffer drains in the other phases.
    always_comb begin
        if (issue_valid) begin
            ram_enable = 1'b1;
            ram_write = (issue_pass == 4'd0);
            ram_address = issue_index;
            ram_write_data = 78'b0;
        end else begin
            ram_enable = drain;
            ram_write = drain;
            ram_address = entry_index_q[0];
            ram_write_data = {9'b0, entry_bank_q[0], entry_pass_q[0], entry_data_q[0]};
        end
    end

    for (genvar k = 0; k < 2; k++) begin : gen_prior_ram
        mdet_sram_2048x39 u_ram (
            .clk        (clk),
            .enable     (ram_enable),
            .write      (ram_write),
            .address    (ram_address),
            .write_data (ram_write_data[39*k +: 39]),
            .read_data  (ram_read_data[39*k +: 39])
        );
    end

endmodule
