// ============================================================================
// linear_interpolator.sv  Linear interpolator and segment sequencer
// ============================================================================

module linear_interpolator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               out_rst_n,
    input  logic               scan_en,
    input  logic               dsd_mode,

    input  logic               next_write,
    input  logic [2:0]         next_pair,
    input  logic [47:0]        next_data,

    input  logic               round_done,
    output logic               round_start,

    input  logic [15:0]        channel_running,
    input  logic               room,

    output logic               issue_valid,
    output logic [2:0]         issue_channel,
    output logic signed [23:0] issue_input [2],
    output logic [1:0]         issue_active,
    output logic               silence_bit,
    output logic               word_issued
);

    // ------------------------------------------------------------------------
    // Channel rings
    // ------------------------------------------------------------------------

    // The A and D registers of engine e form a ring of eight with its head at
    // index 8e. Each ring turns once per selected channel, so the head holds
    // the channel in the issue stage and the ring is back in channel order
    // after every word. At a segment boundary the two rings are joined into
    // one ring of sixteen, which turns sixteen times through a single update
    // at index 0 and ends in channel order again. N turns only during this
    // walk, so the resampler always writes it in channel order.

    logic signed [23:0] value [16];
    logic signed [24:0] slope [16];
    logic signed [23:0] next [16];

    logic               word_active;
    logic [2:0]         channel;
    logic [4:0]         word;
    logic               segment_complete;
    logic               boundary;
    logic               walking;
    logic [3:0]         walk_step;
    logic [15:0]        running_held;
    logic               select_valid;
    logic               turn;

    logic signed [23:0] value_sum;
    logic signed [24:0] slope_new;
    logic signed [23:0] value_tail;
    logic signed [24:0] slope_tail;

    assign turn = walking | select_valid;

    // A channel that did not run in the closing segment starts the next one
    // from zero with the new sample as its slope.
    always_comb begin
        value_sum = 24'(25'(value[0]) + slope[0]);
        slope_new = 25'(next[0]) - 25'(value_sum);
        if (running_held[walk_step]) begin
            value_tail = value_sum;
            slope_tail = slope_new;
        end else begin
            value_tail = 24'sd0;
            slope_tail = 25'(next[0]);
        end
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // The rings load only when they turn, and each pair of N registers only
    // on its own write or on the walk. The write is tested first, as in the
    // enables below, so a write that met the walk would still hold the other
    // pairs.
    logic       ring_clk;
    logic [7:0] next_clk;
    logic [7:0] next_enable;

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (turn | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    for (genvar p = 0; p < 8; p++) begin : g_next_gate
        assign next_enable[p] = (next_write ? (next_pair == 3'(p)) : walking) | ~rst_n;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (next_enable[p]),
            .test_enable (scan_en),
            .gated_clk   (next_clk[p])
        );
    end

    // ------------------------------------------------------------------------
    // Rings and next samples
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int ch = 0; ch < 16; ch++) begin
                value[ch] <= 24'sd0;
                slope[ch] <= 25'sd0;
            end
        end else begin
            for (int ch = 0; ch < 15; ch++) begin
                value[ch] <= value[ch + 1];
                slope[ch] <= slope[ch + 1];
            end
            value[7]  <= walking ? value[8] : value[0];
            slope[7]  <= walking ? slope[8] : slope[0];
            value[15] <= walking ? value_tail : value[8];
            slope[15] <= walking ? slope_tail : slope[8];
        end
    end

    // The resampler writes nothing between round_done and the next
    // round_start, so a write never meets the walk.
    for (genvar ch = 0; ch < 16; ch++) begin : g_next
        always_ff @(posedge next_clk[ch / 2] or negedge rst_n) begin
            if (!rst_n) begin
                next[ch] <= 24'sd0;
            end else if (next_write) begin
                next[ch] <= (ch % 2 == 1) ? next_data[47:24] : next_data[23:0];
            end else begin
                next[ch] <= next[(ch + 1) % 16];
            end
        end
    end

    // Running flags for the walk, as they stood at the boundary
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_held <= 16'd0;
        end else if (boundary) begin
            running_held <= channel_running;
        end
    end

    // ------------------------------------------------------------------------
    // Segment sequencer
    // ------------------------------------------------------------------------

    logic       output_ready;
    logic [2:0] silence_count;
    logic       last_word;
    logic       word_end;
    logic       may_start;

    always_ff @(posedge clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            output_ready <= 1'b0;
        end else begin
            output_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            silence_count <= 3'd0;
        end else if (word_end) begin
            silence_count <= silence_count + 3'd1;
        end
    end

    // Words and the next round wait for the end of the walk. The rings are out
    // of channel order until then, and the new round's N writes and running
    // flags must not reach a ring that is still turning.
    assign boundary  = segment_complete & round_done & ~word_active & ~walking & ~round_start;
    assign last_word = dsd_mode ? (word == 5'd31) : (word >= 5'd7);
    assign word_end  = word_active & (channel == 3'd7);
    assign may_start = output_ready & room & ~walking & ~round_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_active      <= 1'b0;
            channel          <= 3'd0;
            word             <= 5'd0;
            segment_complete <= 1'b0;
            walking          <= 1'b0;
            walk_step        <= 4'd0;
            round_start      <= 1'b0;
        end else begin
            round_start <= walking & (walk_step == 4'd15);

            if (boundary) begin
                word             <= 5'd0;
                segment_complete <= 1'b0;
                walking          <= 1'b1;
            end else if (walking) begin
                walk_step <= walk_step + 4'd1;
                if (walk_step == 4'd15) begin
                    walking <= 1'b0;
                end
            end

            if (word_active) begin
                channel <= channel + 3'd1;
                if (word_end) begin
                    if (last_word) begin
                        segment_complete <= 1'b1;
                        word_active      <= 1'b0;
                    end else begin
                        word        <= word + 5'd1;
                        word_active <= may_start;
                    end
                end
            end else if (may_start & ~segment_complete) begin
                word_active <= 1'b1;
                channel     <= 3'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue pipeline
    // ------------------------------------------------------------------------

    // The select stage registers the word count and flags, and the issue stage
    // forms u = A + ((D * m) >>> L) from the ring heads one cycle ahead of the
    // engine update. A 64x word count is scaled by four, so both modes shift
    // by five. Only bits [28:5] of 32A + D * m reach the result, so the sum is
    // formed modulo 2^29.
    localparam logic [7:0] SILENCE_PATTERN = 8'h69;

    logic [2:0]  select_channel;
    logic [4:0]  select_word;
    logic        select_silence;
    logic [1:0]  select_active;
    logic [28:0] ramp [2];
    logic [28:0] ramp_sum [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid   <= 1'b0;
            select_channel <= 3'd0;
            select_word    <= 5'd0;
            select_silence <= 1'b0;
            select_active  <= 2'd0;
        end else begin
            select_valid     <= word_active;
            select_channel   <= channel;
            select_word      <= dsd_mode ? word : {word[2:0], 2'b00};
            select_silence   <= SILENCE_PATTERN[3'd7 - silence_count];
            select_active[0] <= channel_running[{1'b0, channel}];
            select_active[1] <= channel_running[{1'b1, channel}];
        end
    end

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            ramp[e]     = 29'(slope[8 * e]) * 29'(select_word);
            ramp_sum[e] = {value[8 * e], 5'b00000} + ramp[e];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid    <= 1'b0;
            issue_channel  <= 3'd0;
            issue_active   <= 2'd0;
            silence_bit    <= 1'b0;
            word_issued    <= 1'b0;
            issue_input[0] <= 24'sd0;
            issue_input[1] <= 24'sd0;
        end else begin
            issue_valid   <= select_valid;
            issue_channel <= select_channel;
            issue_active  <= select_active;
            silence_bit   <= select_silence;
            word_issued   <= select_valid & (select_channel == 3'd0);
            for (int e = 0; e < 2; e++) begin
                issue_input[e] <= ramp_sum[e][28:5];
            end
        end
    end

endmodule
