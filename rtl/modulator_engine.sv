// ============================================================================
// modulator_engine.sv  Fifth-order one-bit loop for eight channels
// ============================================================================

module modulator_engine #(
    parameter int INTEGRATOR_WIDTH = leyburn_pkg::INTEGRATOR_WIDTH
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               issue_valid,
    input  logic [2:0]         issue_channel,
    input  logic signed [23:0] issue_input,
    input  logic               issue_active,
    input  logic               issue_silence,

    output logic               bit_valid,
    output logic [2:0]         bit_channel,
    output logic               bit_value,
    output logic               instability_event
);

    import leyburn_pkg::STAGES;
    import leyburn_pkg::FEEDBACK_DROP;
    import leyburn_pkg::STAGE_SHIFT;
    import leyburn_pkg::RESONATOR_SHIFT;
    import leyburn_pkg::INPUT_DROP;
    import leyburn_pkg::RUN_BITS;

    localparam int W          = INTEGRATOR_WIDTH;
    localparam int SUM_WIDTH  = W + 2;
    localparam int TERM_WIDTH = W - INPUT_DROP + 24;
    localparam int CHANNELS   = 8;
    localparam int CONTROL    = STAGES;
    localparam int LEVELS     = $clog2(W);

    // ========================================================================
    // Issue registers
    // ========================================================================

    logic select_copy [CHANNELS][STAGES+1];
    logic gate_enable [CHANNELS];
    logic                            valid_issued;
    logic [2:0]                      channel_issued;
    logic                            active_issued;
    logic                            silence_issued;
    logic signed [TERM_WIDTH-1:0]    input_term;
    logic signed [TERM_WIDTH-1:0]    input_term_next;

    generate
        if (TERM_WIDTH <= 24) begin : g_term_drop
            assign input_term_next = TERM_WIDTH'(issue_input >>> (24 - TERM_WIDTH));
        end else begin : g_term_pad
            assign input_term_next = {issue_input, {(TERM_WIDTH - 24){1'b0}}};
        end
    endgenerate

    // One select copy per integrator and one for the run counter, each in its
    // own kept process so that synthesis does not merge them back into one
    // flop with the fan-out of a whole bank.
    generate
        for (genvar c = 0; c < CHANNELS; c++) begin : g_select
            for (genvar k = 0; k <= STAGES; k++) begin : g_copy
                (* keep *)
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        select_copy[c][k] <= 1'b0;
                    end else begin
                        select_copy[c][k] <= issue_valid && issue_channel == 3'(c);
                    end
                end
            end

            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    gate_enable[c] <= 1'b0;
                end else begin
                    gate_enable[c] <= issue_valid && issue_channel == 3'(c);
                end
            end
        end
    endgenerate

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_issued   <= 1'b0;
            channel_issued <= '0;
            active_issued  <= 1'b0;
            silence_issued <= 1'b0;
            input_term     <= '0;
        end else begin
            valid_issued   <= issue_valid;
            channel_issued <= issue_channel;
            active_issued  <= issue_active;
            silence_issued <= issue_silence;
            input_term     <= input_term_next;
        end
    end

    // ========================================================================
    // Channel banks
    // ========================================================================

    logic [W-1:0]        state_bank [CHANNELS][STAGES];
    logic [RUN_BITS-1:0] run_bank   [CHANNELS];
    logic                last_bank  [CHANNELS];
    logic [W-1:0]        state_next [STAGES];
    logic [RUN_BITS-1:0] run_next;
    logic                last_next;

    generate
        for (genvar c = 0; c < CHANNELS; c++) begin : g_bank
            logic                bank_clk;
            logic [W-1:0]        state_register [STAGES];
            logic [RUN_BITS-1:0] run_register;
            logic                last_register;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (gate_enable[c]),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always_ff @(posedge bank_clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (int i = 0; i < STAGES; i++) begin
                        state_register[i] <= '0;
                    end
                    run_register  <= '0;
                    last_register <= 1'b0;
                end else begin
                    for (int i = 0; i < STAGES; i++) begin
                        state_register[i] <= state_next[i];
                    end
                    run_register  <= run_next;
                    last_register <= last_next;
                end
            end

            assign state_bank[c] = state_register;
            assign run_bank[c]   = run_register;
            assign last_bank[c]  = last_register;
        end
    endgenerate

    // ========================================================================
    // Channel select
    // ========================================================================

    logic [W-1:0]        state [STAGES];
    logic [RUN_BITS-1:0] run;
    logic                last;

    always_comb begin
        for (int i = 0; i < STAGES; i++) begin
            state[i] = '0;
            for (int c = 0; c < CHANNELS; c++) begin
                state[i] = state[i] | (state_bank[c][i] & {W{select_copy[c][i]}});
            end
        end
        run  = '0;
        last = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
            run  = run | (run_bank[c] & {RUN_BITS{select_copy[c][CONTROL]}});
            last = last | (last_bank[c] & select_copy[c][CONTROL]);
        end
    end

    // ========================================================================
    // Quantizer bit and instability rule
    // ========================================================================

    logic quantizer;
    logic repeat_bit;
    logic trigger;
    logic zero;

    assign quantizer  = ~state[STAGES-1][W-1];
    assign repeat_bit = active_issued && quantizer == last;
    assign trigger    = repeat_bit && (&run);
    assign zero       = !active_issued || trigger;
    assign run_next   = repeat_bit ? run + 1'b1 : '0;
    assign last_next  = quantizer;

    // ========================================================================
    // Integrator updates
    // ========================================================================

    generate
        for (genvar i = 0; i < STAGES; i++) begin : g_stage
            localparam logic [SUM_WIDTH-1:0] LEVEL    = SUM_WIDTH'(1) << (W - FEEDBACK_DROP[i]);
            localparam bit                   RESONATE = RESONATOR_SHIFT[i] != 0;
            localparam logic [SUM_WIDTH-1:0] CARRY_IN = SUM_WIDTH'(RESONATE);

            logic [SUM_WIDTH-1:0] own;
            logic [SUM_WIDTH-1:0] chain;
            logic [SUM_WIDTH-1:0] feedback;

            // Operands
            assign own = SUM_WIDTH'(signed'(state[i]));

            if (i == 0) begin : g_input
                assign chain = SUM_WIDTH'(input_term);
            end else begin : g_chain
                assign chain = SUM_WIDTH'(signed'(state[i-1]) >>> STAGE_SHIFT[i-1]);
            end

            // Subtracting the resonator term needs a +1, which rides in the
            // feedback constant to avoid a fifth operand.
            assign feedback = quantizer ? CARRY_IN - LEVEL : CARRY_IN + LEVEL;

            // Carry-save reduction
            logic [SUM_WIDTH-1:0] first_sum;
            logic [SUM_WIDTH-1:0] first_carry;
            logic [SUM_WIDTH-1:0] left;
            logic [SUM_WIDTH-1:0] right;

            assign first_sum   = own ^ chain ^ feedback;
            assign first_carry = ((own & chain) | (own & feedback) | (chain & feedback)) << 1;

            if (RESONATE) begin : g_second_level
                logic [SUM_WIDTH-1:0] resonator;
                logic [SUM_WIDTH-1:0] second_sum;
                logic [SUM_WIDTH-1:0] second_carry;

                assign resonator    = ~SUM_WIDTH'(signed'(state[i+1]) >>> RESONATOR_SHIFT[i]);
                assign second_sum   = first_sum ^ first_carry ^ resonator;
                assign second_carry = ((first_sum & first_carry) | (first_sum & resonator)
                                       | (first_carry & resonator)) << 1;
                assign left  = second_sum;
                assign right = second_carry;
            end else begin : g_one_level
                assign left  = first_sum;
                assign right = first_carry;
            end

            // Kogge-Stone carries over the low W bits
            logic [W-1:0] generate_bit;
            logic [W-1:0] propagate_bit;
            // Kept so that synthesis maps the prefix levels as written
            // instead of folding them into a slower ripple chain.
            (* keep *) logic [LEVELS:0][W-1:0] group_generate;
            (* keep *) logic [LEVELS:0][W-1:0] group_propagate;

            assign generate_bit       = left[W-1:0] & right[W-1:0];
            assign propagate_bit      = left[W-1:0] ^ right[W-1:0];
            assign group_generate[0]  = generate_bit;
            assign group_propagate[0] = propagate_bit;

            for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
                for (genvar j = 0; j < W; j++) begin : g_bit
                    if (j >= (1 << level)) begin : g_combine
                        assign group_generate[level+1][j] = group_generate[level][j]
                            | (group_propagate[level][j] & group_generate[level][j - (1 << level)]);
                        assign group_propagate[level+1][j] = group_propagate[level][j]
                            & group_propagate[level][j - (1 << level)];
                    end else begin : g_pass
                        assign group_generate[level+1][j]  = group_generate[level][j];
                        assign group_propagate[level+1][j] = group_propagate[level][j];
                    end
                end
            end

            logic [W-1:0] carry;
            logic [W-1:0] sum;

            assign carry = {group_generate[LEVELS][W-2:0], 1'b0};
            assign sum   = propagate_bit ^ carry;

            // Overflow flags from the top three bits, precomputed for both
            // values of the carry into bit W-1 so that they settle with the sum.
            logic [2:0] top_without;
            logic [2:0] top_with;
            logic       high_without;
            logic       high_with;
            logic       low_without;
            logic       low_with;
            logic       high;
            logic       low;
            logic       force_high;
            logic       force_low;

            assign top_without  = left[W+1:W-1] + right[W+1:W-1];
            assign top_with     = left[W+1:W-1] + right[W+1:W-1] + 3'd1;
            assign high_without = !top_without[2] && top_without[1:0] != 2'b00;
            assign high_with    = !top_with[2] && top_with[1:0] != 2'b00;
            assign low_without  = top_without[2] && top_without[1:0] != 2'b11;
            assign low_with     = top_with[2] && top_with[1:0] != 2'b11;
            assign high         = carry[W-1] ? high_with : high_without;
            assign low          = carry[W-1] ? low_with : low_without;
            assign force_high   = high && !zero;
            assign force_low    = low && !zero;

            // Clip and zero by forcing gates
            for (genvar j = 0; j < W - 1; j++) begin : g_force
                assign state_next[i][j] = (sum[j] || force_high) && !(force_low || zero);
            end

            assign state_next[i][W-1] = (sum[W-1] && !(force_high || zero)) || force_low;
        end
    endgenerate

    // ========================================================================
    // Output bit
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_valid         <= 1'b0;
            bit_channel       <= '0;
            bit_value         <= 1'b0;
            instability_event <= 1'b0;
        end else begin
            bit_valid         <= valid_issued;
            bit_channel       <= channel_issued;
            bit_value         <= active_issued ? quantizer : silence_issued;
            instability_event <= valid_issued && trigger;
        end
    end

endmodule
