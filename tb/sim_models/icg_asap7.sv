// Behavioural models of the kit's integrated clock gates for simulation.
`define MDET_ICG_MODEL(name) \
module name ( \
    output logic GCLK, \
    input  logic ENA, \
    input  logic SE, \
    input  logic CLK \
); \
    logic enable_latch; \
    always_latch begin \
        if (!CLK) \
            enable_latch = ENA | SE; \
    end \
    assign GCLK = CLK & enable_latch; \
endmodule

// DRIVE STRENGTHS AND THRESHOLD FLAVOURS
// Repair can resize a clock gate to any drive of the same function, and a final
// netlist of build/rel holds ICGx3. The DC variants are left out: none is used, and
// a netlist with one fails to build.
`MDET_ICG_MODEL(ICGx1_ASAP7_75t_R)
`MDET_ICG_MODEL(ICGx2_ASAP7_75t_R)
`MDET_ICG_MODEL(ICGx3_ASAP7_75t_R)
`MDET_ICG_MODEL(ICGx4_ASAP7_75t_R)
`MDET_ICG_MODEL(ICGx5_ASAP7_75t_R)
`MDET_ICG_MODEL(ICGx1_ASAP7_75t_L)
`MDET_ICG_MODEL(ICGx2_ASAP7_75t_L)
`MDET_ICG_MODEL(ICGx3_ASAP7_75t_L)
`MDET_ICG_MODEL(ICGx4_ASAP7_75t_L)
`MDET_ICG_MODEL(ICGx5_ASAP7_75t_L)
`MDET_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`MDET_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`MDET_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`MDET_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`MDET_ICG_MODEL(ICGx5_ASAP7_75t_SL)

`undef MDET_ICG_MODEL
