// Two-state models of the kit's scan flop and lockup latch for the shift simulation.
module SDFHx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic SE,
    input  logic SI,
    input  logic CLK
);

    always_ff @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFHx2_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic SE,
    input  logic SI,
    input  logic CLK
);

    always_ff @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFHx3_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic SE,
    input  logic SI,
    input  logic CLK
);

    always_ff @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFHx4_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic SE,
    input  logic SI,
    input  logic CLK
);

    always_ff @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

// Transparent while CLK is low, as the kit's DLL cells.
module DLLx1_ASAP7_75t_R (
    output logic Q,
    input  logic D,
    input  logic CLK
);

    always_latch begin
        if (!CLK)
            Q = D;
    end

endmodule
