// Register file on the configuration clock, with the commit handshake towards the core.
module mdet_cfg_regs #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        reset,

    // REGISTER PORT
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [15:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // COMMIT HANDSHAKE
    output logic        commit_req,
    output logic        commit_apply,
    output logic        commit_bank,
    output logic        commit_clear,
    output logic [1:0]  commit_enum_layer,
    output logic [15:0] commit_noise_var,
    output logic [15:0] commit_llr_scale,
    input  logic        commit_ack,
    input  logic [15:0] status_stale,
    input  logic [15:0] status_order,
    input  logic [15:0] status_channel,
    input  logic [15:0] status_core
);

    localparam logic [15:0] ADDR_CAPABILITY = 16'h0000;
    localparam logic [15:0] ADDR_ENUM_LAYER = 16'h0004;
    localparam logic [15:0] ADDR_NOISE_VAR = 16'h0008;
    localparam logic [15:0] ADDR_LLR_SCALE = 16'h000C;
    localparam logic [15:0] ADDR_COMMIT = 16'h0010;
    localparam logic [15:0] ADDR_STALE_PRIORS = 16'h0014;
    localparam logic [15:0] ADDR_ORDER_ERRORS = 16'h0018;
    localparam logic [15:0] ADDR_CHANNEL_ERRORS = 16'h001C;
    localparam logic [15:0] ADDR_CORE_STATUS = 16'h0020;

    typedef enum logic [1:0] {
        IDLE,
        WAIT_IDLE,
        REQUEST,
        RELEASE
    } commit_state_t;

    logic          ack_q;
    logic [31:0]   rdata_q;
    logic [1:0]    enum_layer_q;
    logic [15:0]   noise_var_q;
    logic [15:0]   llr_scale_q;
    logic [15:0]   stale_q;
    logic [15:0]   order_q;
    logic [15:0]   channel_q;
    logic [15:0]   core_q;
    commit_state_t state_q;
    logic          req_q;
    logic          ack_synced;
    logic          access;
    logic          write_access;
    logic          busy;
    logic [31:0]   read_value;

    // ACCESS
    assign access = cfg_req & ~ack_q;
    assign write_access = access & cfg_write;
    assign busy = (state_q != IDLE);

    always_comb begin
        case (cfg_addr)
            ADDR_CAPABILITY:     read_value = 32'(LANES);
            ADDR_ENUM_LAYER:     read_value = {30'b0, enum_layer_q};
            ADDR_NOISE_VAR:      read_value = {16'b0, noise_var_q};
            ADDR_LLR_SCALE:      read_value = {16'b0, llr_scale_q};
            ADDR_COMMIT:         read_value = {31'b0, busy};
            ADDR_STALE_PRIORS:   read_value = {16'b0, stale_q};
            ADDR_ORDER_ERRORS:   read_value = {16'b0, order_q};
            ADDR_CHANNEL_ERRORS: read_value = {16'b0, channel_q};
            ADDR_CORE_STATUS:    read_value = {16'b0, core_q};
            default:             read_value = 32'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ack_q <= 1'b0;
            rdata_q <= 32'b0;
        end else begin
            ack_q <= cfg_req;
            if (!cfg_req)
                rdata_q <= 32'b0;
            else if (access)
                rdata_q <= cfg_write ? 32'b0 : read_value;
        end
    end

    assign cfg_ack = ack_q & ~reset;
    assign cfg_rdata = cfg_ack ? rdata_q : 32'b0;

    // SETTING REGISTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            enum_layer_q <= 2'b0;
            noise_var_q <= 16'b0;
            llr_scale_q <= 16'b0;
        end else if (write_access) begin
            if (cfg_addr == ADDR_ENUM_LAYER)
                enum_layer_q <= cfg_wdata[1:0];
            if (cfg_addr == ADDR_NOISE_VAR)
                noise_var_q <= cfg_wdata[15:0];
            if (cfg_addr == ADDR_LLR_SCALE)
                llr_scale_q <= cfg_wdata[15:0];
        end
    end

    // TRANSFER REGISTER
    // No reset here: the core may still be sampling these bits when a cfg reset
    // cuts a handshake short, so they change only on an accepted COMMIT write.
    always_ff @(posedge clk) begin
        if (write_access && cfg_addr == ADDR_COMMIT && !busy) begin
            commit_apply <= cfg_wdata[0];
            commit_bank <= cfg_wdata[1];
            commit_clear <= cfg_wdata[2];
            commit_enum_layer <= enum_layer_q;
            commit_noise_var <= noise_var_q;
            commit_llr_scale <= llr_scale_q;
        end
    end

    // HANDSHAKE
    mdet_sync_bit u_ack_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (commit_ack),
        .data_out (ack_synced)
    );

    // A new request waits in WAIT_IDLE until an acknowledge left over from a
    // handshake cut short by a cfg reset has fallen.
    always_ff @(posedge clk) begin
        if (reset) begin
            state_q <= IDLE;
            req_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (write_access && cfg_addr == ADDR_COMMIT)
                        state_q <= WAIT_IDLE;
                end
                WAIT_IDLE: begin
                    if (!ack_synced) begin
                        req_q <= 1'b1;
                        state_q <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (ack_synced) begin
                        req_q <= 1'b0;
                        state_q <= RELEASE;
                    end
                end
                default: begin
                    if (!ack_synced)
                        state_q <= IDLE;
                end
            endcase
        end
    end

    assign commit_req = req_q;

    // STATUS COPY
    always_ff @(posedge clk) begin
        if (reset) begin
            stale_q <= 16'b0;
            order_q <= 16'b0;
            channel_q <= 16'b0;
            core_q <= 16'b0;
        end else if (state_q == REQUEST && ack_synced) begin
            stale_q <= status_stale;
            order_q <= status_order;
            channel_q <= status_channel;
            core_q <= status_core;
        end
    end

endmodule
