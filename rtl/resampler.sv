// ============================================================================
// resampler.sv  Polyphase resampler, history and coefficient SRAMs
// ============================================================================

module resampler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        por_n,
    input  logic        scan_en,

    input  logic        round_start,
    output logic        round_done,

    input  logic [3:0]  group_ready,
    input  logic [31:0] step [4],
    input  logic [15:0] phase [4],
    input  logic [3:0]  override,

    output logic [3:0]  pull_request,
    output logic [3:0]  pull_start,
    input  logic        pull_done,
    input  logic [23:0] staged_sample [16],

    output logic [1:0]  frac_top [4],
    output logic [3:0]  group_running,
    input  logic [7:0]  group_of_port,

    output logic        next_write,
    output logic [2:0]  next_pair,
    output logic [47:0] next_data,
    output logic        busy,

    input  logic        table_write,
    input  logic [9:0]  table_address,
    input  logic [47:0] table_write_data,
    input  logic        table_fetch,
    output logic [47:0] table_read_data,
    output logic        table_busy,
    output logic        table_refused,
    input  logic        run,
    output logic        clear_busy
);

    // ------------------------------------------------------------------------
    // SRAM pins
    // ------------------------------------------------------------------------

    // Every macro input comes from a flop and every output is caught by a flop
    // with nothing in between, because the slow-corner clock-to-output of the
    // macros leaves about 1 ns of the period.
    logic        coef_enable [4];
    logic        coef_write;
    logic [7:0]  coef_address;
    logic [47:0] coef_write_data;
    logic [47:0] coef_dout [4];
    logic [47:0] coef_read [4];

    logic        hist_enable;
    logic        hist_write;
    logic [7:0]  hist_address;
    logic [47:0] hist_write_data;
    logic [47:0] hist_dout;
    logic [47:0] hist_read;

    sram_1p_256x48 u_hist (
        .clk        (clk),
        .enable     (hist_enable),
        .write      (hist_write),
        .address    (hist_address),
        .write_data (hist_write_data),
        .read_data  (hist_dout)
    );

    sram_1p_256x48 u_coef0 (
        .clk        (clk),
        .enable     (coef_enable[0]),
        .write      (coef_write),
        .address    (coef_address),
        .write_data (coef_write_data),
        .read_data  (coef_dout[0])
    );

    sram_1p_256x48 u_coef1 (
        .clk        (clk),
        .enable     (coef_enable[1]),
        .write      (coef_write),
        .address    (coef_address),
        .write_data (coef_write_data),
        .read_data  (coef_dout[1])
    );

    sram_1p_256x48 u_coef2 (
        .clk        (clk),
        .enable     (coef_enable[2]),
        .write      (coef_write),
        .address    (coef_address),
        .write_data (coef_write_data),
        .read_data  (coef_dout[2])
    );

    sram_1p_256x48 u_coef3 (
        .clk        (clk),
        .enable     (coef_enable[3]),
        .write      (coef_write),
        .address    (coef_address),
        .write_data (coef_write_data),
        .read_data  (coef_dout[3])
    );

    always_ff @(posedge clk) begin
        coef_read[0] <= coef_dout[0];
        coef_read[1] <= coef_dout[1];
        coef_read[2] <= coef_dout[2];
        coef_read[3] <= coef_dout[3];
        hist_read    <= hist_dout;
    end

    // ------------------------------------------------------------------------
    // Clear sequencer
    // ------------------------------------------------------------------------

    logic       datapath_alive;
    logic       hist_clear_request;
    logic       clear_hist;
    logic       clear_coef;
    logic [7:0] clear_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_alive     <= 1'b0;
            hist_clear_request <= 1'b1;
        end else begin
            datapath_alive     <= 1'b1;
            hist_clear_request <= 1'b0;
        end
    end

    // A history clear restarts at address 0 for as long as the datapath is held
    // in reset, so one full pass always follows the release.
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            clear_hist    <= 1'b1;
            clear_coef    <= 1'b1;
            clear_address <= 8'd0;
        end else if (hist_clear_request) begin
            clear_hist    <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_busy) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clear_hist <= 1'b0;
                clear_coef <= 1'b0;
            end
        end
    end

    assign clear_busy = clear_hist | clear_coef;

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    logic       table_accept;
    logic       table_commit;
    logic       table_load;
    logic       table_stall;
    logic [2:0] fetch_stage;
    logic [1:0] fetch_bank [3];

    assign table_accept = ~run & datapath_alive & ~clear_busy;
    assign table_commit = table_write & table_accept;
    assign table_load   = table_fetch & table_accept;
    assign table_stall  = table_write | table_fetch;

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            table_refused   <= 1'b0;
            fetch_stage     <= 3'd0;
            fetch_bank[0]   <= 2'd0;
            fetch_bank[1]   <= 2'd0;
            fetch_bank[2]   <= 2'd0;
            table_read_data <= 48'd0;
        end else begin
            table_refused <= table_stall & ~table_accept;
            fetch_stage   <= {fetch_stage[1:0], table_load};
            fetch_bank[0] <= table_address[9:8];
            fetch_bank[1] <= fetch_bank[0];
            fetch_bank[2] <= fetch_bank[1];
            if (table_fetch & ~table_accept) begin
                table_read_data <= 48'd0;
            end else if (fetch_stage[2]) begin
                table_read_data <= coef_read[fetch_bank[2]];
            end
        end
    end

    assign table_busy = |fetch_stage;

    // ------------------------------------------------------------------------
    // Round controller
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        ROUND_IDLE,
        ROUND_PULL,
        ROUND_PAIRS,
        ROUND_DRAIN
    } round_state_t;

    round_state_t state;
    logic [31:0]  frac [4];
    logic [3:0]   group_active;
    logic [3:0]   group_pending;
    logic [3:0]   group_pulled;
    logic [3:0]   group_starting;
    logic [3:0]   group_stopped;
    logic [2:0]   pair;
    logic [4:0]   tap;
    logic         hist_written;
    logic         pull_sent;
    logic [4:0]   head [8];
    logic [5:0]   depth [8];
    logic         done;

    logic [1:0]   pair_group;
    logic         pair_active;
    logic         pair_pull;
    logic [31:0]  pair_frac;
    logic         issue_skip;
    logic         issue_hist;
    logic         issue_tap;
    logic         issue_last;
    logic [10:0]  tap_index;
    logic [10:0]  folded_index;
    logic [9:0]   round_word;
    logic         last_pair_written;

    // The phases move only as a round starts.
    logic        frac_clk;
    logic [32:0] frac_sum [4];

    clock_gate u_frac_gate (
        .clk         (clk),
        .enable      ((round_start && state == ROUND_IDLE) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (frac_clk)
    );

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            frac_sum[g] = {1'b0, frac[g]} + {1'b0, step[g]};
        end
    end

    always_ff @(posedge frac_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int g = 0; g < 4; g++) begin
                frac[g] <= 32'd0;
            end
        end else begin
            for (int g = 0; g < 4; g++) begin
                if (group_active[g] & group_ready[g]) begin
                    frac[g] <= frac_sum[g][31:0];
                end else if (!group_active[g] & group_ready[g]) begin
                    frac[g] <= override[g] ? {phase[g], 16'd0} : 32'd0;
                end
            end
        end
    end

    assign pair_group  = group_of_port[{pair[2:1], 1'b0} +: 2];
    assign pair_active = group_active[pair_group];
    assign pair_pull   = group_pulled[pair_group];
    assign pair_frac   = frac[pair_group];

    assign issue_skip = (state == ROUND_PAIRS) & ~table_stall & ~pair_active;
    assign issue_hist = (state == ROUND_PAIRS) & ~table_stall & pair_active & pair_pull & ~hist_written;
    assign issue_tap  = (state == ROUND_PAIRS) & ~table_stall & pair_active & ~(pair_pull & ~hist_written);
    assign issue_last = issue_skip | (issue_tap & (tap == 5'd31));

    assign tap_index    = {tap, pair_frac[31:26]};
    assign folded_index = 11'd2046 - tap_index;
    assign round_word   = tap_index[10] ? (tap_index == 11'd2047 ? 10'd0 : folded_index[9:0]) : tap_index[9:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= ROUND_IDLE;
            group_active   <= 4'd0;
            group_pending  <= 4'd0;
            group_pulled   <= 4'd0;
            group_starting <= 4'd0;
            group_running  <= 4'd0;
            group_stopped  <= 4'd0;
            pull_request   <= 4'd0;
            pull_start     <= 4'd0;
            pair           <= 3'd0;
            tap            <= 5'd0;
            hist_written   <= 1'b0;
            pull_sent      <= 1'b0;
            done           <= 1'b1;
            for (int q = 0; q < 8; q++) begin
                head[q]  <= 5'd0;
                depth[q] <= 6'd0;
            end
        end else begin
            pull_request <= 4'd0;
            pull_start   <= 4'd0;

            case (state)
                ROUND_IDLE: begin
                    if (round_start) begin
                        done <= 1'b0;
                        pair <= 3'd0;
                        tap  <= 5'd0;
                        hist_written <= 1'b0;
                        for (int g = 0; g < 4; g++) begin
                            group_starting[g] <= 1'b0;
                            group_stopped[g]  <= 1'b0;
                            if (group_active[g] & (~group_ready[g] | group_stopped[g])) begin
                                group_active[g]  <= 1'b0;
                                group_pending[g] <= 1'b0;
                                group_running[g] <= 1'b0;
                                group_pulled[g]  <= 1'b0;
                            end else if (group_active[g]) begin
                                group_pulled[g]  <= frac_sum[g][32];
                                group_running[g] <= group_running[g] | group_pending[g];
                                group_pending[g] <= 1'b0;
                            end else if (group_ready[g]) begin
                                group_active[g]   <= 1'b1;
                                group_pending[g]  <= 1'b1;
                                group_pulled[g]   <= 1'b1;
                                group_starting[g] <= 1'b1;
                            end else begin
                                group_pulled[g] <= 1'b0;
                            end
                        end
                        state <= ROUND_PULL;
                    end
                end

                // Pull requests leave one cycle after the round start, and the
                // state waits here only when some group pulls.
                ROUND_PULL: begin
                    if (group_pulled == 4'd0) begin
                        state <= ROUND_PAIRS;
                    end else if (!pull_sent) begin
                        pull_request <= group_pulled;
                        pull_start   <= group_starting;
                        pull_sent    <= 1'b1;
                    end else if (pull_done) begin
                        pull_sent <= 1'b0;
                        state     <= ROUND_PAIRS;
                    end
                    for (int q = 0; q < 8; q++) begin
                        if (group_starting[group_of_port[2 * (q / 2) +: 2]]) begin
                            depth[q] <= 6'd0;
                        end
                    end
                end

                ROUND_PAIRS: begin
                    if (issue_hist) begin
                        hist_written <= 1'b1;
                        head[pair]   <= head[pair] + 5'd1;
                        if (depth[pair] != 6'd32) begin
                            depth[pair] <= depth[pair] + 6'd1;
                        end
                    end
                    if (issue_tap) begin
                        tap <= tap + 5'd1;
                    end
                    if (issue_last) begin
                        tap          <= 5'd0;
                        hist_written <= 1'b0;
                        pair         <= pair + 3'd1;
                        if (pair == 3'd7) begin
                            state <= ROUND_DRAIN;
                        end
                    end
                end

                ROUND_DRAIN: begin
                    if (last_pair_written) begin
                        done  <= 1'b1;
                        state <= ROUND_IDLE;
                    end
                end

                default: begin
                    state <= ROUND_IDLE;
                end
            endcase

            // Rounds stop with the output side, so a group whose ready falls
            // leaves RUNNING at once and is retired at the next round start.
            for (int g = 0; g < 4; g++) begin
                if (group_active[g] & ~group_ready[g]) begin
                    group_running[g] <= 1'b0;
                    group_stopped[g] <= 1'b1;
                end
            end
        end
    end

    assign round_done = done & datapath_alive & ~clear_busy;

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            frac_top[g] = frac[g][31:30];
        end
    end

    // ------------------------------------------------------------------------
    // Token pipeline
    // ------------------------------------------------------------------------

    // Stage s holds the token issued s cycles earlier. The history port runs
    // three stages behind the coefficient port, so a sample reaches the MACs in
    // the same cycle as its interpolated coefficient.
    localparam int STAGES = 9;

    logic       token_tap   [1:STAGES];
    logic       token_hist  [1:STAGES];
    logic       token_skip  [1:STAGES];
    logic       token_first [1:STAGES];
    logic       token_last  [1:STAGES];
    logic       token_mask  [1:STAGES];
    logic [2:0] token_pair  [1:STAGES];
    logic [4:0] token_slot  [1:STAGES];
    logic [1:0] token_bank  [1:3];
    logic       token_swap  [1:3];
    logic       token_zero  [1:3];
    logic [9:0] token_mu    [1:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= STAGES; s++) begin
                token_tap[s]  <= 1'b0;
                token_hist[s] <= 1'b0;
                token_skip[s] <= 1'b0;
                token_last[s] <= 1'b0;
            end
        end else begin
            token_tap[1]  <= issue_tap;
            token_hist[1] <= issue_hist;
            token_skip[1] <= issue_skip;
            token_last[1] <= issue_last;
            for (int s = 2; s <= STAGES; s++) begin
                token_tap[s]  <= token_tap[s - 1];
                token_hist[s] <= token_hist[s - 1];
                token_skip[s] <= token_skip[s - 1];
                token_last[s] <= token_last[s - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        token_first[1] <= tap == 5'd0;
        token_mask[1]  <= {1'b0, tap} < depth[pair];
        token_pair[1]  <= pair;
        token_slot[1]  <= issue_hist ? head[pair] + 5'd1 : head[pair] - tap;
        token_bank[1]  <= round_word[9:8];
        token_swap[1]  <= tap_index[10] & (tap_index != 11'd2047);
        token_zero[1]  <= tap_index == 11'd2047;
        token_mu[1]    <= pair_frac[25:16];
        for (int s = 2; s <= STAGES; s++) begin
            token_first[s] <= token_first[s - 1];
            token_mask[s]  <= token_mask[s - 1];
            token_pair[s]  <= token_pair[s - 1];
            token_slot[s]  <= token_slot[s - 1];
        end
        for (int s = 2; s <= 3; s++) begin
            token_bank[s] <= token_bank[s - 1];
            token_swap[s] <= token_swap[s - 1];
            token_zero[s] <= token_zero[s - 1];
        end
        for (int s = 2; s <= 4; s++) begin
            token_mu[s] <= token_mu[s - 1];
        end
    end

    assign busy = token_tap[1] | token_hist[1];

    // ------------------------------------------------------------------------
    // SRAM pin registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            for (int b = 0; b < 4; b++) begin
                coef_enable[b] <= 1'b0;
            end
            coef_write      <= 1'b0;
            coef_address    <= 8'd0;
            coef_write_data <= 48'd0;
        end else if (clear_coef) begin
            for (int b = 0; b < 4; b++) begin
                coef_enable[b] <= 1'b1;
            end
            coef_write      <= 1'b1;
            coef_address    <= clear_address;
            coef_write_data <= 48'd0;
        end else if (table_commit | table_load) begin
            for (int b = 0; b < 4; b++) begin
                coef_enable[b] <= table_address[9:8] == 2'(b);
            end
            coef_write      <= table_commit;
            coef_address    <= table_address[7:0];
            coef_write_data <= table_write_data;
        end else begin
            for (int b = 0; b < 4; b++) begin
                coef_enable[b] <= issue_tap & (round_word[9:8] == 2'(b));
            end
            coef_write   <= 1'b0;
            coef_address <= round_word[7:0];
        end
    end

    logic [47:0] staged_pair;

    assign staged_pair = {staged_sample[{token_pair[3], 1'b1}], staged_sample[{token_pair[3], 1'b0}]};

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            hist_enable     <= 1'b0;
            hist_write      <= 1'b0;
            hist_address    <= 8'd0;
            hist_write_data <= 48'd0;
        end else if (clear_hist) begin
            hist_enable     <= 1'b1;
            hist_write      <= 1'b1;
            hist_address    <= clear_address;
            hist_write_data <= 48'd0;
        end else begin
            hist_enable     <= token_tap[3] | token_hist[3];
            hist_write      <= token_hist[3];
            hist_address    <= {token_pair[3], token_slot[3]};
            hist_write_data <= staged_pair;
        end
    end

    // ------------------------------------------------------------------------
    // Carry-save reduction
    // ------------------------------------------------------------------------

    // Partial-product bits are dropped into weight columns and reduced by Dadda
    // stages of full and half adders to a sum and a carry. Both are registered
    // before the carry-propagate add, because a whole multiply does not fit one
    // period at the slow corner.
    //
    // The adder schedule is worked out once at elaboration, so simulation sees
    // only fixed gates. Each bit of a tree has a slot in one flat vector. Slot 0
    // holds 0 and slot 1 holds 1, the input bits follow in the order they enter
    // their columns, and adder n writes its sum and carry to the next two slots
    // after the inputs.
    localparam int COLUMNS      = 48;
    localparam int HEIGHT       = 26;
    localparam int MOST_ADDERS  = 640;
    localparam int SLOT_WIDTH   = 12;
    localparam int OUTPUT_ENTRY = 1 + 3 * MOST_ADDERS;
    localparam int ENTRIES      = OUTPUT_ENTRY + 2 * COLUMNS;

    typedef logic [COLUMNS-1:0]                   word_t;
    typedef logic [ENTRIES*SLOT_WIDTH-1:0]        plan_t;
    typedef logic [COLUMNS*HEIGHT*SLOT_WIDTH-1:0] stack_t;

    // Plan entries, SLOT_WIDTH bits each
    //   0                             adder count
    //   1 + 3n to 3 + 3n              adder n inputs x, y and z (z = 0 in a half adder)
    //   OUTPUT_ENTRY + 2c, + 2c + 1   slots of sum[c] and carry[c]
    //
    // MOST_ADDERS leaves room over the 506 adders of a product tree. The
    // working columns are packed vectors, because Verilator cannot write a
    // two-dimensional array in a constant function and took about 10 s instead
    // of 2 s to evaluate this one with a flattened array.
    function automatic int place(input int column, input int row);
        return (column * HEIGHT + row) * SLOT_WIDTH;
    endfunction

    function automatic plan_t dadda(input bit scale);
        stack_t work;
        stack_t next;
        int     size [COLUMNS];
        int     next_size [COLUMNS];
        int     slot;
        int     adders;
        int     tallest;
        int     target;
        int     live;
        int     k;
        bit     half;
        plan_t  plan;

        plan = plan_t'(0);
        work = stack_t'(0);
        next = stack_t'(0);
        for (int c = 0; c < COLUMNS; c++) begin
            size[c] = 0;
        end

        // Input bits
        slot = 2;
        if (scale) begin
            for (int i = 0; i < 10; i++) begin
                for (int j = 0; j < 25; j++) begin
                    work[place(i + j, size[i + j]) +: SLOT_WIDTH] = SLOT_WIDTH'(slot);
                    size[i + j]++;
                    slot++;
                end
            end
            for (int j = 0; j < 24; j++) begin
                work[place(10 + j, size[10 + j]) +: SLOT_WIDTH] = SLOT_WIDTH'(slot);
                size[10 + j]++;
                slot++;
            end
            work[place(24, size[24]) +: SLOT_WIDTH] = SLOT_WIDTH'(1);
            size[24]++;
            work[place(33, size[33]) +: SLOT_WIDTH] = SLOT_WIDTH'(1);
            size[33]++;
        end else begin
            for (int i = 0; i < 24; i++) begin
                for (int j = 0; j < 24; j++) begin
                    work[place(i + j, size[i + j]) +: SLOT_WIDTH] = SLOT_WIDTH'(slot);
                    size[i + j]++;
                    slot++;
                end
            end
            work[place(24, size[24]) +: SLOT_WIDTH] = SLOT_WIDTH'(1);
            size[24]++;
            work[place(47, size[47]) +: SLOT_WIDTH] = SLOT_WIDTH'(1);
            size[47]++;
        end

        tallest = 0;
        for (int c = 0; c < COLUMNS; c++) begin
            tallest = size[c] > tallest ? size[c] : tallest;
        end

        // Dadda stages
        adders = 0;
        while (tallest > 2) begin
            target = 2;
            while (target * 3 / 2 < tallest) begin
                target = target * 3 / 2;
            end

            for (int c = 0; c < COLUMNS; c++) begin
                next_size[c] = 0;
            end
            tallest = 0;

            // Carries from column c - 1 are already in column c of next when
            // column c is visited, and count towards its height.
            for (int c = 0; c < COLUMNS; c++) begin
                live = size[c] + next_size[c];
                k = 0;
                while (live > target && k + 1 < size[c]) begin
                    half = live == target + 1 || k + 2 == size[c];
                    plan[(1 + 3 * adders) * SLOT_WIDTH +: SLOT_WIDTH] = work[place(c, k) +: SLOT_WIDTH];
                    plan[(2 + 3 * adders) * SLOT_WIDTH +: SLOT_WIDTH] = work[place(c, k + 1) +: SLOT_WIDTH];
                    plan[(3 + 3 * adders) * SLOT_WIDTH +: SLOT_WIDTH] = half ? '0 : work[place(c, k + 2) +: SLOT_WIDTH];

                    next[place(c, next_size[c]) +: SLOT_WIDTH] = SLOT_WIDTH'(slot);
                    next_size[c]++;
                    if (c + 1 < COLUMNS) begin
                        next[place(c + 1, next_size[c + 1]) +: SLOT_WIDTH] = SLOT_WIDTH'(slot + 1);
                        next_size[c + 1]++;
                    end

                    slot += 2;
                    adders++;
                    k += half ? 2 : 3;
                    live -= half ? 1 : 2;
                end

                for (int r = k; r < size[c]; r++) begin
                    next[place(c, next_size[c]) +: SLOT_WIDTH] = work[place(c, r) +: SLOT_WIDTH];
                    next_size[c]++;
                end
                tallest = next_size[c] > tallest ? next_size[c] : tallest;
            end

            work = next;
            for (int c = 0; c < COLUMNS; c++) begin
                size[c] = next_size[c];
            end
        end

        // Sum and carry rows
        plan[0 +: SLOT_WIDTH] = SLOT_WIDTH'(adders);
        for (int c = 0; c < COLUMNS; c++) begin
            plan[(OUTPUT_ENTRY + 2 * c) * SLOT_WIDTH +: SLOT_WIDTH]     = size[c] > 0 ? work[place(c, 0) +: SLOT_WIDTH] : '0;
            plan[(OUTPUT_ENTRY + 2 * c + 1) * SLOT_WIDTH +: SLOT_WIDTH] = size[c] > 1 ? work[place(c, 1) +: SLOT_WIDTH] : '0;
        end
        return plan;
    endfunction

    localparam plan_t PRODUCT_PLAN = dadda(1'b0);
    localparam plan_t SCALE_PLAN   = dadda(1'b1);

    if (int'(PRODUCT_PLAN[0 +: SLOT_WIDTH]) > MOST_ADDERS || int'(SCALE_PLAN[0 +: SLOT_WIDTH]) > MOST_ADDERS) begin : plan_overflow
        $fatal(1, "Dadda plan needs more than MOST_ADDERS adders");
    end

    // ------------------------------------------------------------------------
    // Coefficient interpolation
    // ------------------------------------------------------------------------

    // c = c0 + ((c1 - c0) * mu >>> 10) is formed as (c0 * 1024 + (c1 - c0) * mu) >>> 10,
    // which is equal because the c0 term has no bits below the shift.
    logic        [47:0] coef_word;
    logic signed [23:0] coef_low;
    logic signed [23:0] coef_high;
    logic signed [23:0] c0_select;
    logic signed [23:0] c1_select;
    logic signed [23:0] c0_stage3;
    logic signed [24:0] difference;
    word_t              scale_sum;
    word_t              scale_carry;
    logic        [33:0] scaled_sum;
    logic        [33:0] scaled_carry;
    logic        [33:0] scaled;
    logic signed [23:0] coefficient;

    assign coef_word = coef_read[token_bank[3]];
    assign coef_low  = coef_word[23:0];
    assign coef_high = coef_word[47:24];
    assign c0_select = token_swap[3] ? coef_high : coef_low;
    assign c1_select = token_zero[3] ? 24'sd0 : (token_swap[3] ? coef_low : coef_high);

    always_ff @(posedge clk) begin
        c0_stage3  <= c0_select;
        difference <= 25'(c1_select) - 25'(c0_select);
    end

    always_ff @(posedge clk) begin
        scaled_sum   <= scale_sum[33:0];
        scaled_carry <= scale_carry[33:0];
    end

    assign scaled = scaled_sum + scaled_carry;

    // Taps older than the group start are zeroed here rather than at the two
    // samples, which keeps the gate off the multiplier path.
    always_ff @(posedge clk) begin
        coefficient <= token_mask[5] ? scaled[33:10] : 24'sd0;
    end

    // ------------------------------------------------------------------------
    // Multiply-accumulate, channels 2q and 2q+1
    // ------------------------------------------------------------------------

    logic signed [23:0] sample [2];
    word_t              product_sum [2];
    word_t              product_carry [2];
    logic        [47:0] partial_sum [2];
    logic        [47:0] partial_carry [2];
    logic signed [47:0] product [2];
    logic signed [52:0] accumulator [2];
    logic        [23:0] result [2];

    assign sample[0] = hist_read[23:0];
    assign sample[1] = hist_read[47:24];

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            partial_sum[e]   <= product_sum[e];
            partial_carry[e] <= product_carry[e];
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            product[e] <= partial_sum[e] + partial_carry[e];
        end
    end

    // The accumulator starts at 2^21, the rounding constant, so the output
    // stage needs no adder. Its 53 bits hold 32 products of at most 2^46 each.
    logic accumulator_clk;

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (token_tap[8]),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        for (int e = 0; e < 2; e++) begin
            accumulator[e] <= (token_first[8] ? 53'sd2097152 : accumulator[e]) + 53'(product[e]);
        end
    end

    // Saturation
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            if (accumulator[e][52:45] == 8'h00 || accumulator[e][52:45] == 8'hFF) begin
                result[e] = accumulator[e][45:22];
            end else begin
                result[e] = accumulator[e][52] ? 24'h800000 : 24'h7FFFFF;
            end
        end
    end

    logic result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (token_last[9] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_write <= 1'b0;
        end else begin
            next_write <= token_last[9];
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_pair <= 3'd0;
            next_data <= 48'd0;
        end else begin
            next_pair <= token_pair[9];
            next_data <= token_skip[9] ? 48'd0 : {result[1], result[0]};
        end
    end

    assign last_pair_written = next_write & (next_pair == 3'd7);

    // ------------------------------------------------------------------------
    // Carry-save trees
    // ------------------------------------------------------------------------

    // Trees 0 and 1 are the two products and tree 2 is the interpolation.
    for (genvar t = 0; t < 3; t++) begin : tree
        localparam bit    SCALE  = t == 2;
        localparam plan_t PLAN   = SCALE ? SCALE_PLAN : PRODUCT_PLAN;
        localparam int    INPUTS = SCALE ? 10 * 25 + 24 : 24 * 24;
        localparam int    ADDERS = int'(PLAN[0 +: SLOT_WIDTH]);
        localparam int    SLOTS  = 2 + INPUTS + 2 * ADDERS;

        // Because the slots feed one another, the Verilator dataflow optimizer
        // spends about 15 s on node unless it is split into single bits.
        logic [SLOTS-1:0] node /*verilator split_var*/;
        word_t            sum;
        word_t            carry;

        assign node[1:0] = 2'b10;

        // c0 * 1024 + difference * mu modulo 2^34, which holds every bit kept
        // by the shift. The sign bits of c0 and of each difference row are
        // inverted, and the correction 2^24 + 2^33 enters as two constant bits.
        if (SCALE) begin : scale_bits
            for (genvar i = 0; i < 10; i++) begin : row
                for (genvar j = 0; j < 25; j++) begin : term
                    assign node[2 + 25 * i + j] = (difference[j] & token_mu[4][i]) ^ (j == 24);
                end
            end
            for (genvar j = 0; j < 24; j++) begin : base
                assign node[2 + 10 * 25 + j] = c0_stage3[j] ^ (j == 23);
            end

        // Signed 24 x 24 product in Baugh-Wooley form. The four sign-weighted
        // groups of bits are inverted and the correction 2^24 + 2^47 enters as
        // two constant bits, which gives the product modulo 2^48.
        end else begin : product_bits
            for (genvar i = 0; i < 24; i++) begin : row
                for (genvar j = 0; j < 24; j++) begin : term
                    assign node[2 + 24 * i + j] = (coefficient[j] & sample[t][i]) ^ ((i == 23) != (j == 23));
                end
            end
        end

        // Adders. A carry out of the top column is never read and is removed
        // in synthesis.
        for (genvar n = 0; n < ADDERS; n++) begin : adder
            localparam int X   = int'(PLAN[(1 + 3 * n) * SLOT_WIDTH +: SLOT_WIDTH]);
            localparam int Y   = int'(PLAN[(2 + 3 * n) * SLOT_WIDTH +: SLOT_WIDTH]);
            localparam int Z   = int'(PLAN[(3 + 3 * n) * SLOT_WIDTH +: SLOT_WIDTH]);
            localparam int OUT = 2 + INPUTS + 2 * n;

            if (Z == 0) begin : half
                assign node[OUT]     = node[X] ^ node[Y];
                assign node[OUT + 1] = node[X] & node[Y];
            end else begin : full
                assign node[OUT]     = node[X] ^ node[Y] ^ node[Z];
                assign node[OUT + 1] = (node[X] & node[Y]) | (node[X] & node[Z]) | (node[Y] & node[Z]);
            end
        end

        for (genvar c = 0; c < COLUMNS; c++) begin : column
            assign sum[c]   = node[int'(PLAN[(OUTPUT_ENTRY + 2 * c) * SLOT_WIDTH +: SLOT_WIDTH])];
            assign carry[c] = node[int'(PLAN[(OUTPUT_ENTRY + 2 * c + 1) * SLOT_WIDTH +: SLOT_WIDTH])];
        end

        if (SCALE) begin : scale_out
            assign scale_sum   = sum;
            assign scale_carry = carry;
        end else begin : product_out
            assign product_sum[t]   = sum;
            assign product_carry[t] = carry;
        end
    end

endmodule
