// ============================================================================
// output_buffer.sv  DSD word FIFO, crossing and output pins
// ============================================================================

module output_buffer (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic [1:0]  bit_valid,
    input  logic [2:0]  bit_channel,
    input  logic [1:0]  bit_value,
    output logic        room,
    output logic        output_frame_event,
    output logic        underrun_event,
    output logic        stopped,

    input  logic        dsd_clk,
    input  logic        dsd_rst_n,
    input  logic        dsd_por_n,
    input  logic        dsd_mode_dsd,
    output logic [15:0] dsd_data
);

    localparam int         START_WORDS = 8;
    localparam int         ROOM_LIMIT  = 14;
    localparam logic [7:0] SILENCE     = 8'h69;

    function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
        logic [4:0] result;
        result[4] = value[4];
        for (int i = 3; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    // The words live in core-clock flops. The DSD side reads a word only
    // after the synchronized write pointer shows it. The array is packed
    // because synthesis would take an unpacked one for a memory, which it
    // cannot map with a clock for each word. Word 0 sits at the top, as in
    // an unpacked array, so the register bits keep their order.
    logic [0:15][15:0] storage;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic [6:0] assembly_low;
    logic [6:0] assembly_high;
    logic       assembly_busy;
    logic       push;
    logic       accept;
    logic [4:0] write_pointer;
    logic [4:0] write_gray;
    logic [4:0] read_gray_core;
    logic [4:0] stored;

    // Word assembly
    assign push = bit_valid[0] && bit_channel == 3'd7;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            assembly_low  <= '0;
            assembly_high <= '0;
            assembly_busy <= 1'b0;
        end else begin
            if (bit_valid[0] && bit_channel != 3'd7) begin
                assembly_low[bit_channel] <= bit_value[0];
            end
            if (bit_valid[1] && bit_channel != 3'd7) begin
                assembly_high[bit_channel] <= bit_value[1];
            end
            if (bit_valid[0]) begin
                assembly_busy <= bit_channel != 3'd7;
            end
        end
    end

    // Write pointer
    assign stored = write_pointer - gray_to_binary(read_gray_core);
    assign accept = push && stored != 5'd16;

    // One clock gate a word, opened by a push to that word. A push into a
    // full buffer is refused by accept inside the gate.
    logic [15:0] storage_clk;
    logic [15:0] storage_enable;

    for (genvar w = 0; w < 16; w++) begin : g_word
        assign storage_enable[w] = push && write_pointer[3:0] == 4'(w);

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (storage_enable[w]),
            .test_enable (scan_en),
            .gated_clk   (storage_clk[w])
        );

        always_ff @(posedge storage_clk[w]) begin
            if (accept) begin
                storage[w] <= {bit_value[1], assembly_high, bit_value[0], assembly_low};
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (accept) begin
            write_pointer <= write_pointer + 5'd1;
            write_gray    <= binary_to_gray(write_pointer + 5'd1);
        end
    end

    // Room counts the word in assembly and leaves one more place, because
    // the engines start a word on room of the cycle before.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            room <= 1'b0;
        end else begin
            room <= {1'b0, stored} + {5'd0, assembly_busy} < 6'(ROOM_LIMIT);
        end
    end

    // Events from the DSD side
    logic [4:0] read_gray;
    logic       underrun_toggle;
    logic       frame_toggle;
    logic [1:0] toggle_core;
    logic [1:0] toggle_seen;

    sync_cell #(.WIDTH(5)) u_read_gray_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (read_gray),
        .q     (read_gray_core)
    );

    sync_cell #(.WIDTH(2)) u_event_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     ({frame_toggle, underrun_toggle}),
        .q     (toggle_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            toggle_seen        <= '0;
            output_frame_event <= 1'b0;
            underrun_event     <= 1'b0;
        end else begin
            toggle_seen        <= toggle_core;
            output_frame_event <= toggle_core[1] ^ toggle_seen[1];
            underrun_event     <= toggle_core[0] ^ toggle_seen[0];
        end
    end

    // Output stopped detection
    logic [14:0] quiet_cycles;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            quiet_cycles <= '0;
            stopped      <= 1'b0;
        end else if (output_frame_event) begin
            quiet_cycles <= '0;
            stopped      <= 1'b0;
        end else if (&quiet_cycles) begin
            stopped <= 1'b1;
        end else begin
            quiet_cycles <= quiet_cycles + 15'd1;
        end
    end

    // ------------------------------------------------------------------------
    // DSD side
    // ------------------------------------------------------------------------

    logic [4:0]  write_gray_dsd;
    logic [4:0]  read_pointer;
    logic [4:0]  available;
    logic        started;
    logic        take;
    logic        underrun;
    logic [7:0]  frame_count;
    logic [2:0]  silence_count;
    logic [15:0] dsd_word;

    sync_cell #(.WIDTH(5)) u_write_gray_sync (
        .clk   (dsd_clk),
        .rst_n (dsd_rst_n),
        .d     (write_gray),
        .q     (write_gray_dsd)
    );

    // Read control
    assign available = gray_to_binary(write_gray_dsd) - read_pointer;
    assign take      = (started || available >= 5'(START_WORDS)) && available != 5'd0;
    assign underrun  = started && available == 5'd0;

    always_ff @(posedge dsd_clk or negedge dsd_rst_n) begin
        if (!dsd_rst_n) begin
            started         <= 1'b0;
            read_pointer    <= '0;
            read_gray       <= '0;
            underrun_toggle <= 1'b0;
        end else begin
            if (available >= 5'(START_WORDS)) begin
                started <= 1'b1;
            end
            if (take) begin
                read_pointer <= read_pointer + 5'd1;
                read_gray    <= binary_to_gray(read_pointer + 5'd1);
            end
            if (underrun) begin
                underrun_toggle <= ~underrun_toggle;
            end
        end
    end

    // Output frame counter
    always_ff @(posedge dsd_clk or negedge dsd_rst_n) begin
        if (!dsd_rst_n) begin
            frame_count  <= '0;
            frame_toggle <= 1'b0;
        end else if (frame_count == (dsd_mode_dsd ? 8'd255 : 8'd63)) begin
            frame_count  <= '0;
            frame_toggle <= ~frame_toggle;
        end else begin
            frame_count <= frame_count + 8'd1;
        end
    end

    // Output register and silence pattern. Only rst_n resets these, so the
    // pins carry the pattern through an output reset.
    always_ff @(posedge dsd_clk or negedge dsd_por_n) begin
        if (!dsd_por_n) begin
            silence_count <= '0;
            dsd_word      <= '0;
        end else begin
            silence_count <= silence_count + 3'd1;
            dsd_word      <= take ? storage[read_pointer[3:0]] : {16{SILENCE[3'd7 - silence_count]}};
        end
    end

    output_delay #(.WIDTH(16)) u_delay (
        .d (dsd_word),
        .q (dsd_data)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    engines_in_step: assert property (
        @(posedge core_clk) disable iff (!core_rst_n) bit_valid[0] == bit_valid[1]
    );

    no_push_when_full: assert property (
        @(posedge core_clk) disable iff (!core_rst_n) !(push && stored == 5'd16)
    );

endmodule
