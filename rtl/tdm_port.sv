// ============================================================================
// tdm_port.sv  TDM frame deserializer
// ============================================================================

module tdm_port (
    input  logic        bclk,
    input  logic        rst_n,
    input  logic        fsync,
    input  logic        data,
    output logic        frame_valid,
    output logic [95:0] frame_samples
);

    // Pin capture
    logic fsync_sample;
    logic data_sample;
    logic fsync_previous;

    always_ff @(posedge bclk or negedge rst_n) begin
        if (!rst_n) begin
            fsync_sample   <= 1'b0;
            data_sample    <= 1'b0;
            fsync_previous <= 1'b0;
        end else begin
            fsync_sample   <= fsync;
            data_sample    <= data;
            fsync_previous <= fsync_sample;
        end
    end

    // Bit position
    logic       frame_start;
    logic       in_frame;
    logic [6:0] bit_index;
    logic [6:0] position;
    logic       capturing;
    logic       slot_last_bit;
    logic       frame_last_bit;

    assign frame_start    = fsync_sample & ~fsync_previous;
    assign position       = frame_start ? 7'd0 : bit_index;
    assign capturing      = frame_start | in_frame;
    assign slot_last_bit  = capturing & (position[4:0] == 5'd23);
    assign frame_last_bit = slot_last_bit & (position[6:5] == 2'd3);

    // An FSYNC inside a frame restarts it, so a partial frame never reaches
    // frame_valid.
    always_ff @(posedge bclk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame  <= 1'b0;
            bit_index <= 7'd0;
        end else if (frame_start) begin
            in_frame  <= 1'b1;
            bit_index <= 7'd1;
        end else if (in_frame) begin
            in_frame  <= (bit_index != 7'd127);
            bit_index <= bit_index + 7'd1;
        end
    end

    // Slot assembly
    logic [23:0] shift;
    logic [23:0] sample_next;
    logic [71:0] assembled;

    assign sample_next = {shift[22:0], data_sample};

    always_ff @(posedge bclk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= '0;
        end else if (capturing && position[4:0] < 5'd24) begin
            shift <= sample_next;
        end
    end

    always_ff @(posedge bclk or negedge rst_n) begin
        if (!rst_n) begin
            assembled <= '0;
        end else if (slot_last_bit && !frame_last_bit) begin
            // Write each slot through a constant part-select. Yosys turns a
            // variable one into a shift by a negative offset, which Verilator
            // evaluates as all X in the netlist that the mutants are drawn from.
            for (int s = 0; s < 3; s++) begin
                if (position[6:5] == 2'(s)) begin
                    assembled[24*s +: 24] <= sample_next;
                end
            end
        end
    end

    // Frame hand-off
    always_ff @(posedge bclk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid   <= 1'b0;
            frame_samples <= '0;
        end else begin
            frame_valid <= frame_last_bit;
            if (frame_last_bit) begin
                frame_samples <= {sample_next, assembled};
            end
        end
    end

endmodule
