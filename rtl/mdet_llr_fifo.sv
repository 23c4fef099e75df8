// Output FIFO of LLR words with their tags, ending in a registered output stage.
module mdet_llr_fifo #(
    parameter int DEPTH = 10
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        push,
    input  logic [95:0] push_llr,
    input  logic [15:0] push_tag,

    // LLR PORT
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [95:0] llr_data,
    output logic [15:0] llr_tag,

    output logic        credit_return
);

    // The output register is one of the DEPTH entries.
    localparam int STORE = DEPTH - 1;
    localparam int COUNT_W = $clog2(STORE + 1);
    localparam int GROUPS = 4;
    localparam int GROUP_W = 112 / GROUPS;

    logic [STORE-1:0][111:0] store_q;
    logic [STORE-1:0]     write_select_q [GROUPS];  // one-hot write pointer, one copy per group
    logic [STORE-1:0]     read_select_q [GROUPS];   // one-hot read pointer, one copy per group
    logic [1:0]           out_state_q [GROUPS];     // {store nonempty, output valid}, one copy per group
    logic [COUNT_W-1:0]   count_q;
    logic                 out_valid_q;
    logic [111:0]         out_word;
    logic                 reset_q;

    logic                 pop;
    logic                 out_free;
    logic                 store_empty;
    logic                 load_from_store;
    logic                 load_from_push;
    logic                 store_push;

    // Only the port gating sees the synchronized reset. The control state clears from a local
    // copy one cycle later, so a pop in the first reset cycle empties a word that is discarded
    // anyway, and the issue unit, in reset too, ignores its credit.
    assign pop = out_valid_q & llr_ready;
    assign out_free = ~out_valid_q | pop;
    assign store_empty = (count_q == '0);
    assign load_from_store = out_free & ~store_empty;
    assign load_from_push = out_free & store_empty & push;
    assign store_push = push & ~load_from_push;

    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // STORAGE
    // Every push writes the entry under the write pointer, which the credits keep free,
    // and only a stored push moves the pointer. The entry enables then do not wait for
    // llr_ready, which arrives late and would reach all 1,008 storage flops.
    // Each group of 28 bits of an entry takes its enable from its own copy of the
    // one-hot write pointer, so no gate loads a whole entry. The copies are kept
    // modules, which synthesis does not merge, and their reset value of entry 0
    // comes in through d.
    logic [STORE-1:0] write_select_d;

    always_comb begin
        if (reset_q)
            write_select_d = STORE'(1);
        else if (store_push)
            write_select_d = {write_select_q[0][STORE-2:0], write_select_q[0][STORE-1]};
        else
            write_select_d = write_select_q[0];
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        mdet_valid_copy #(.WIDTH(STORE)) u_write_select (
            .clk   (clk),
            .reset (1'b0),
            .d     (write_select_d),
            .q     (write_select_q[g])
        );
    end

    logic [111:0] push_word;

    assign push_word = {push_tag, push_llr};

    always_ff @(posedge clk) begin
        for (int i = 0; i < STORE; i++) begin
            for (int g = 0; g < GROUPS; g++) begin
                if (push && write_select_q[g][i])
                    store_q[i][GROUP_W * g +: GROUP_W] <= push_word[GROUP_W * g +: GROUP_W];
            end
        end
    end

    // CREDIT CHECK
    // Checked once a reset has been seen, since the count is unknown at power-up.
    logic armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset_q)
            armed <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (armed && !reset_q)
            assert (!(store_push && !load_from_store && count_q == COUNT_W'(STORE)))
                else $error("LLR FIFO overflow");
    end

    logic [COUNT_W-1:0] count_d;

    assign count_d = reset_q ? '0 : count_q + COUNT_W'(store_push) - COUNT_W'(load_from_store);

    always_ff @(posedge clk) begin
        count_q <= count_d;
    end

    // READ SELECT
    // The read pointer is one-hot too, in four kept copies like the write pointer. Each
    // copy selects its own 28 bits of every entry for the output word, so a pointer bit
    // drives 28 AND gates rather than the read mux of all 112 bits.
    logic [STORE-1:0] read_select_d;
    logic [111:0]     store_word;

    always_comb begin
        if (reset_q)
            read_select_d = STORE'(1);
        else if (load_from_store)
            read_select_d = {read_select_q[0][STORE-2:0], read_select_q[0][STORE-1]};
        else
            read_select_d = read_select_q[0];
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_read_group
        mdet_valid_copy #(.WIDTH(STORE)) u_read_select (
            .clk   (clk),
            .reset (1'b0),
            .d     (read_select_d),
            .q     (read_select_q[g])
        );
    end

    always_comb begin
        store_word = '0;
        for (int i = 0; i < STORE; i++) begin
            for (int g = 0; g < GROUPS; g++)
                store_word[GROUP_W * g +: GROUP_W] |=
                    store_q[i][GROUP_W * g +: GROUP_W] & {GROUP_W{read_select_q[g][i]}};
        end
    end

    // OUTPUT STAGE
    logic out_valid_d;

    always_comb begin
        if (reset_q)
            out_valid_d = 1'b0;
        else if (out_free)
            out_valid_d = load_from_store | load_from_push;
        else
            out_valid_d = out_valid_q;
    end

    always_ff @(posedge clk) begin
        out_valid_q <= out_valid_d;
    end

    // Each group of 28 output bits sits behind a clock gate of its own, which opens when
    // the group takes a word. llr_ready arrives late and the output register lies along
    // the LLR pins, so it reaches four gate enables rather than the load selects of 112
    // flops. The data select comes from the group's own copy of the store's nonempty flag.
    for (genvar g = 0; g < GROUPS; g++) begin : g_out_group
        logic               take;
        logic               group_clk;
        logic [GROUP_W-1:0] word_q;

        mdet_valid_copy #(.WIDTH(2)) u_out_state (
            .clk   (clk),
            .reset (1'b0),
            .d     ({count_d != '0, out_valid_d}),
            .q     (out_state_q[g])
        );

        assign take = (~out_state_q[g][0] | llr_ready) & (out_state_q[g][1] | push);

        mdet_clock_gate u_out_gate (
            .clk         (clk),
            .enable      (take),
            .test_enable (scan_en),
            .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk) begin
            word_q <= out_state_q[g][1] ? store_word[GROUP_W * g +: GROUP_W] : push_word[GROUP_W * g +: GROUP_W];
        end

        assign out_word[GROUP_W * g +: GROUP_W] = word_q;
    end

    // Each group is masked by its own copy of the valid, so the synchronized reset reaches
    // four gates of 28 bits rather than one gate of 112.
    logic [GROUP_W * GROUPS - 1:0] shown_word;

    for (genvar g = 0; g < GROUPS; g++) begin : g_shown
        assign shown_word[GROUP_W * g +: GROUP_W] =
            {GROUP_W{out_state_q[g][0] & ~reset}} & out_word[GROUP_W * g +: GROUP_W];
    end

    assign llr_valid = out_valid_q & ~reset;
    assign llr_data = shown_word[95:0];
    assign llr_tag = shown_word[111:96];
    assign credit_return = pop;

endmodule
