// ============================================================================
// spi_target.sv  SPI mode 0 target oversampled by the core clock
// ============================================================================

module spi_target (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sclk,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    output logic        reg_write,
    output logic        reg_read,
    output logic        reg_read_done,
    output logic [6:0]  reg_address,
    output logic [15:0] reg_write_data,
    input  logic [15:0] reg_read_data
);

    localparam logic [6:0] TABLE_DATA = 7'h06;

    // Pin synchronizers
    logic sclk_sync;
    logic cs_n_sync;
    logic mosi_sync;

    sync_cell #(.WIDTH(3)) u_pin_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({sclk, cs_n, mosi}),
        .q     ({sclk_sync, cs_n_sync, mosi_sync})
    );

    // Edge detection
    logic sclk_last;
    logic rise;
    logic fall;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_last <= 1'b0;
        end else begin
            sclk_last <= sclk_sync;
        end
    end

    assign rise = !cs_n_sync && sclk_sync && !sclk_last;
    assign fall = !cs_n_sync && !sclk_sync && sclk_last;

    // ------------------------------------------------------------------------
    // Frame sequencing
    // ------------------------------------------------------------------------

    logic        command_done;
    logic        read_mode;
    logic [3:0]  bit_count;
    logic [14:0] shift_in;
    logic [15:0] shift_out;
    logic        advance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_done   <= 1'b0;
            read_mode      <= 1'b0;
            bit_count      <= '0;
            shift_in       <= '0;
            shift_out      <= '0;
            miso           <= 1'b0;
            advance        <= 1'b0;
            reg_write      <= 1'b0;
            reg_read       <= 1'b0;
            reg_read_done  <= 1'b0;
            reg_address    <= '0;
            reg_write_data <= '0;
        end else begin
            reg_write     <= 1'b0;
            reg_read      <= 1'b0;
            reg_read_done <= 1'b0;
            advance       <= 1'b0;

            // Idle while deselected
            if (cs_n_sync) begin
                command_done <= 1'b0;
                bit_count    <= '0;
                shift_out    <= '0;
                miso         <= 1'b0;
            end else if (rise) begin
                shift_in  <= {shift_in[13:0], mosi_sync};
                bit_count <= bit_count + 4'd1;

                // Command byte
                if (!command_done && bit_count == 4'd7) begin
                    command_done <= 1'b1;
                    bit_count    <= '0;
                    read_mode    <= shift_in[6];
                    reg_address  <= {shift_in[5:0], mosi_sync};
                    reg_read     <= shift_in[6];
                end

                // Data frame complete
                if (command_done && bit_count == 4'd15) begin
                    reg_write      <= !read_mode;
                    reg_read_done  <= read_mode;
                    reg_write_data <= {shift_in[14:0], mosi_sync};
                    advance        <= 1'b1;
                end
            end else if (fall) begin
                miso      <= shift_out[15];
                shift_out <= {shift_out[14:0], 1'b0};
            end

            // Next frame address and read data
            if (advance) begin
                if (reg_address != TABLE_DATA) begin
                    reg_address <= reg_address + 7'd1;
                end
                reg_read <= read_mode && !cs_n_sync;
            end

            if (reg_read && !cs_n_sync) begin
                shift_out <= reg_read_data;
            end
        end
    end

    // The read data must be loaded before the next SCLK fall is seen, which
    // the 40 ns minimum SCLK high time guarantees.
    no_fall_during_load: assert property (
        @(posedge clk) disable iff (!rst_n) !((advance || reg_read) && fall)
    );

endmodule
