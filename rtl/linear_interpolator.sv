// ============================================================================
// linear_interpolator.sv  Linear interpolator and segment sequencer
// ============================================================================

module linear_interpolator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               out_rst_n,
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
    // Channel registers
    // ------------------------------------------------------------------------

    logic signed [23:0] value [16];
    logic signed [24:0] slope [16];
    logic signed [23:0] next [16];

    logic               word_active;
    logic [2:0]         channel;
    logic [4:0]         word;
    logic               segment_complete;
    logic               boundary;

    logic signed [23:0] value_sum [16];
    logic signed [24:0] slope_new [16];

    always_comb begin
        for (int ch = 0; ch < 16; ch++) begin
            value_sum[ch] = 24'(25'(value[ch]) + slope[ch]);
            slope_new[ch] = 25'(next[ch]) - 25'(value_sum[ch]);
        end
    end

    assign boundary = segment_complete & round_done & ~word_active & ~round_start;

    // A channel that did not run in the closing segment starts the next one
    // from zero with the new sample as its slope.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int ch = 0; ch < 16; ch++) begin
                value[ch] <= 24'sd0;
                slope[ch] <= 25'sd0;
                next[ch]  <= 24'sd0;
            end
        end else begin
            if (next_write) begin
                next[{next_pair, 1'b0}] <= next_data[23:0];
                next[{next_pair, 1'b1}] <= next_data[47:24];
            end
            if (boundary) begin
                for (int ch = 0; ch < 16; ch++) begin
                    if (channel_running[ch]) begin
                        value[ch] <= value_sum[ch];
                        slope[ch] <= slope_new[ch];
                    end else begin
                        value[ch] <= 24'sd0;
                        slope[ch] <= 25'(next[ch]);
                    end
                end
            end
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

    assign last_word = dsd_mode ? (word == 5'd31) : (word >= 5'd7);
    assign word_end  = word_active & (channel == 3'd7);
    assign may_start = output_ready & room & ~round_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_active      <= 1'b0;
            channel          <= 3'd0;
            word             <= 5'd0;
            segment_complete <= 1'b0;
            round_start      <= 1'b0;
        end else begin
            round_start <= boundary;
            if (boundary) begin
                word             <= 5'd0;
                segment_complete <= 1'b0;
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

    // The select stage picks one channel of each engine, and the issue stage
    // forms u = A + ((D * m) >>> L) one cycle ahead of the engine update.
    localparam logic [7:0] SILENCE_PATTERN = 8'h69;

    logic               select_valid;
    logic [2:0]         select_channel;
    logic [4:0]         select_word;
    logic               select_silence;
    logic [1:0]         select_active;
    logic signed [23:0] select_value [2];
    logic signed [24:0] select_slope [2];
    logic signed [29:0] ramp [2];
    logic signed [29:0] ramp_shifted [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid    <= 1'b0;
            select_channel  <= 3'd0;
            select_word     <= 5'd0;
            select_silence  <= 1'b0;
            select_active   <= 2'd0;
            select_value[0] <= 24'sd0;
            select_value[1] <= 24'sd0;
            select_slope[0] <= 25'sd0;
            select_slope[1] <= 25'sd0;
        end else begin
            select_valid     <= word_active;
            select_channel   <= channel;
            select_word      <= word;
            select_silence   <= SILENCE_PATTERN[3'd7 - silence_count];
            select_active[0] <= channel_running[{1'b0, channel}];
            select_active[1] <= channel_running[{1'b1, channel}];
            select_value[0]  <= value[{1'b0, channel}];
            select_value[1]  <= value[{1'b1, channel}];
            select_slope[0]  <= slope[{1'b0, channel}];
            select_slope[1]  <= slope[{1'b1, channel}];
        end
    end

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            ramp[e]         = select_slope[e] * $signed({1'b0, select_word});
            ramp_shifted[e] = dsd_mode ? (ramp[e] >>> 5) : (ramp[e] >>> 3);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            issue_channel <= 3'd0;
            issue_active  <= 2'd0;
            silence_bit   <= 1'b0;
            word_issued   <= 1'b0;
            issue_input[0] <= 24'sd0;
            issue_input[1] <= 24'sd0;
        end else begin
            issue_valid   <= select_valid;
            issue_channel <= select_channel;
            issue_active  <= select_active;
            silence_bit   <= select_silence;
            word_issued   <= select_valid & (select_channel == 3'd0);
            for (int e = 0; e < 2; e++) begin
                issue_input[e] <= 24'(30'(select_value[e]) + ramp_shifted[e]);
            end
        end
    end

endmodule
