// ============================================================================
// elastic_buffer.sv  Dual-clock frame buffer of one TDM port
// ============================================================================

module elastic_buffer (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        frame_valid,
    input  logic [95:0] frame_samples,
    output logic        overflow_toggle,

    input  logic        read_clk,
    input  logic        read_rst_n,
    output logic [8:0]  write_pointer,
    input  logic [8:0]  read_pointer,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [23:0] read_sample,
    output logic        overflow_event
);

    // ------------------------------------------------------------------------
    // Gray pointer registers
    // ------------------------------------------------------------------------

    // Both launch registers of the crossings sit here, at this level, so that
    // each bus runs straight from one register to the first synchronizer stage.
    logic [8:0] write_gray;
    logic [8:0] read_gray;

    function automatic logic [8:0] to_gray(input logic [8:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [8:0] from_gray(input logic [8:0] value);
        logic [8:0] result;
        result[8] = value[8];
        for (int i = 7; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic [8:0] write_count;
    logic [8:0] read_gray_write;
    logic [8:0] read_count_write;
    logic [8:0] used_words;
    logic       writing;
    logic [1:0] word_index;

    sync_cell #(.WIDTH(9)) u_read_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_write)
    );

    assign read_count_write = from_gray(read_gray_write);
    assign used_words       = write_count - read_count_write;

    // Free-space check once per frame, before its first word
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            writing         <= 1'b0;
            word_index      <= 2'd0;
            overflow_toggle <= 1'b0;
        end else if (frame_valid) begin
            writing         <= (used_words <= 9'd252);
            word_index      <= 2'd0;
            overflow_toggle <= overflow_toggle ^ (used_words > 9'd252);
        end else if (writing) begin
            writing    <= (word_index != 2'd3);
            word_index <= word_index + 2'd1;
        end
    end

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_count <= '0;
            write_gray  <= '0;
        end else begin
            if (writing) begin
                write_count <= write_count + 9'd1;
            end
            write_gray <= to_gray(write_count);
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [31:0] read_word;

    sram_2p_256x32 u_sram (
        .write_clk     (write_clk),
        .write_enable  (writing),
        .write_address (write_count[7:0]),
        .write_data    ({8'd0, frame_samples[24*word_index +: 24]}),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // The scheduler may move read_pointer forward by more than one word when it
    // skips frames. The copy that crosses steps one word per cycle behind it,
    // so the Gray bus never changes more than one bit at a time.
    logic [8:0] read_count_cross;
    logic [8:0] write_gray_read;
    logic       overflow_sync;
    logic       overflow_seen;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_count_cross <= '0;
            read_gray        <= '0;
        end else begin
            if (read_count_cross != read_pointer) begin
                read_count_cross <= read_count_cross + 9'd1;
            end
            read_gray <= to_gray(read_count_cross);
        end
    end

    sync_cell #(.WIDTH(9)) u_write_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_read)
    );

    sync_cell #(.WIDTH(1)) u_overflow_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_sync)
    );

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_pointer  <= '0;
            overflow_seen  <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            write_pointer  <= from_gray(write_gray_read);
            overflow_seen  <= overflow_sync;
            overflow_event <= overflow_sync ^ overflow_seen;
        end
    end

    // Read data is taken at the macro pin with no logic in front of the flop.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_sample <= '0;
        end else begin
            read_sample <= read_word[23:0];
        end
    end

endmodule
