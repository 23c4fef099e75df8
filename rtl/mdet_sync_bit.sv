// Two-flop synchronizer for one level signal from another clock domain.
module mdet_sync_bit (
    input  logic clk,
    input  logic reset,
    input  logic data_in,
    output logic data_out
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= data_in;
            stage2_q <= stage1_q;
        end
    end

    assign data_out = stage2_q;

endmodule
