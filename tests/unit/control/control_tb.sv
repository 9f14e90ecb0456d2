// ============================================================================
// control_tb.sv  SPI, register file and output buffer testbench
// ============================================================================

`timescale 1ns/1ps

module control_tb;

    localparam real        CORE_HALF = 3.6495;
    localparam real        DSD_HALF  = 40.69;
    localparam real        SCLK_HALF = 50.0;
    localparam logic [7:0] SILENCE   = 8'h69;

    localparam logic [6:0] ID           = 7'h00;
    localparam logic [6:0] CONTROL      = 7'h01;
    localparam logic [6:0] SOFT_RESET   = 7'h02;
    localparam logic [6:0] GROUP        = 7'h03;
    localparam logic [6:0] TABLE_ADDR   = 7'h05;
    localparam logic [6:0] TABLE_DATA   = 7'h06;
    localparam logic [6:0] STATUS       = 7'h07;
    localparam logic [6:0] STEP_HI0     = 7'h08;
    localparam logic [6:0] PHASE0       = 7'h10;
    localparam logic [6:0] COUNTER_CTRL = 7'h14;
    localparam logic [6:0] UNDERRUNS    = 7'h15;
    localparam logic [6:0] CYCLES_HI    = 7'h16;
    localparam logic [6:0] ENGINE_HI    = 7'h18;
    localparam logic [6:0] INSTABILITY  = 7'h1C;
    localparam logic [6:0] PORT_STATUS  = 7'h1D;
    localparam logic [6:0] TRIM         = 7'h2C;

    int errors = 0;

    task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
        if (seen !== expected) begin
            $display("BENCH FAIL %s: read 0x%0h, expected 0x%0h at %0t", name, seen, expected, $time);
            errors++;
        end else begin
            $display("ok   %s (0x%0h)", name, seen);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic core_clk = 1'b0;
    logic dsd_clk  = 1'b0;
    logic dsd_run  = 1'b1;
    logic rst_n    = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(DSD_HALF) if (dsd_run) dsd_clk = ~dsd_clk;

    logic por_n;
    logic dsd_por_n;
    logic output_rst_n;
    logic dsd_rst_n;
    logic datapath_rst_n;
    logic datapath_reset;
    logic output_reset;

    reset_sync u_por_sync (
        .clk (core_clk), .rst_n_async (rst_n), .test_mode (1'b0), .rst_n_test (rst_n), .rst_n_out (por_n)
    );

    reset_sync u_dsd_por_sync (
        .clk (dsd_clk), .rst_n_async (rst_n), .test_mode (1'b0), .rst_n_test (rst_n), .rst_n_out (dsd_por_n)
    );

    reset_sync u_output_sync (
        .clk (core_clk), .rst_n_async (rst_n && !output_reset), .test_mode (1'b0), .rst_n_test (rst_n),
        .rst_n_out (output_rst_n)
    );

    reset_sync u_dsd_output_sync (
        .clk (dsd_clk), .rst_n_async (rst_n && !output_reset), .test_mode (1'b0), .rst_n_test (rst_n),
        .rst_n_out (dsd_rst_n)
    );

    reset_sync u_datapath_sync (
        .clk (core_clk), .rst_n_async (rst_n && !datapath_reset), .test_mode (1'b0), .rst_n_test (rst_n),
        .rst_n_out (datapath_rst_n)
    );

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    logic        sclk = 1'b0;
    logic        cs_n = 1'b1;
    logic        mosi = 1'b0;
    logic        miso;
    logic        reg_write;
    logic        reg_read;
    logic        reg_read_done;
    logic [6:0]  reg_address;
    logic [15:0] reg_write_data;
    logic [15:0] reg_read_data;

    spi_target u_spi (
        .clk            (core_clk),
        .rst_n          (por_n),
        .sclk           (sclk),
        .cs_n           (cs_n),
        .mosi           (mosi),
        .miso           (miso),
        .reg_write      (reg_write),
        .reg_read       (reg_read),
        .reg_read_done  (reg_read_done),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data)
    );

    logic               dsd_mode;
    logic               run;
    logic [3:0]         port_reset;
    logic [7:0]         group_of_port;
    logic [3:0]         override;
    logic [31:0]        step_override [4];
    logic [15:0]        phase [4];
    logic signed [15:0] trim;
    logic               table_write;
    logic               table_fetch;
    logic [9:0]         table_address;
    logic [47:0]        table_write_data;
    logic [47:0]        table_read_data;
    logic               table_busy;
    logic               clear_busy = 1'b0;
    logic               underrun_event;
    logic [1:0]         instability_event = '0;
    logic               stopped;
    logic [3:0]         overflow_event = '0;
    logic               engine_busy = 1'b0;
    logic [1:0]         reference [4];
    logic [8:0]         fill [4];
    logic [31:0]        step_used [4];

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            reference[g] = 2'(g);
            fill[g]      = 9'(17 * g + 3);
            step_used[g] = 32'h1234_5678 + 32'(g);
        end
    end

    register_file u_registers (
        .clk               (core_clk),
        .rst_n             (por_n),
        .scan_en           (1'b0),
        .reg_write         (reg_write),
        .reg_read          (reg_read),
        .reg_read_done     (reg_read_done),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data),
        .reg_read_data     (reg_read_data),
        .dsd_mode          (dsd_mode),
        .run               (run),
        .port_reset        (port_reset),
        .output_reset      (output_reset),
        .datapath_reset    (datapath_reset),
        .group_of_port     (group_of_port),
        .override          (override),
        .step_override     (step_override),
        .phase             (phase),
        .trim              (trim),
        .datapath_rst_n    (datapath_rst_n),
        .clear_busy        (clear_busy),
        .table_write       (table_write),
        .table_fetch       (table_fetch),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_read_data   (table_read_data),
        .table_busy        (table_busy),
        .table_refused     (1'b0),
        .underrun_event    (underrun_event),
        .instability_event (instability_event),
        .output_stopped    (stopped),
        .live              (4'b0101),
        .overflow_event    (overflow_event),
        .underflow_event   (4'b0000),
        .lost_event        (4'b0000),
        .group_running     (4'b1001),
        .reference         (reference),
        .fill              (fill),
        .step_used         (step_used),
        .engine_busy       (engine_busy),
        .resampler_busy    (1'b0)
    );

    logic [1:0]  bit_valid = '0;
    logic [2:0]  bit_channel = '0;
    logic [1:0]  bit_value = '0;
    logic        room;
    logic        frame_event;
    logic [15:0] dsd_data;

    output_buffer u_output (
        .core_clk           (core_clk),
        .core_rst_n         (output_rst_n),
        .scan_en            (1'b0),
        .bit_valid          (bit_valid),
        .bit_channel        (bit_channel),
        .bit_value          (bit_value),
        .room               (room),
        .output_frame_event (frame_event),
        .underrun_event     (underrun_event),
        .stopped            (stopped),
        .dsd_clk            (dsd_clk),
        .dsd_rst_n          (dsd_rst_n),
        .dsd_por_n          (dsd_por_n),
        .dsd_mode_dsd       (dsd_mode),
        .dsd_data           (dsd_data)
    );

    // A second register file, driven at its own ports, places a write in
    // exactly the first cycle after the datapath reset ends.
    logic        direct_write = 1'b0;
    logic [6:0]  direct_address = '0;
    logic [15:0] direct_data = '0;
    logic        direct_datapath_rst_n = 1'b1;
    logic        direct_table_write;
    logic        direct_table_fetch;
    logic [9:0]  direct_table_address;
    logic [47:0] direct_table_write_data;
    logic [15:0] direct_read_data;
    logic        direct_write_seen = 1'b0;
    logic [9:0]  direct_write_address;

    register_file u_direct (
        .clk               (core_clk),
        .rst_n             (por_n),
        .scan_en           (1'b0),
        .reg_write         (direct_write),
        .reg_read          (1'b0),
        .reg_read_done     (1'b0),
        .reg_address       (direct_address),
        .reg_write_data    (direct_data),
        .reg_read_data     (direct_read_data),
        .dsd_mode          (),
        .run               (),
        .port_reset        (),
        .output_reset      (),
        .datapath_reset    (),
        .group_of_port     (),
        .override          (),
        .step_override     (),
        .phase             (),
        .trim              (),
        .datapath_rst_n    (direct_datapath_rst_n),
        .clear_busy        (1'b0),
        .table_write       (direct_table_write),
        .table_fetch       (direct_table_fetch),
        .table_address     (direct_table_address),
        .table_write_data  (direct_table_write_data),
        .table_read_data   ('0),
        .table_busy        (1'b0),
        .table_refused     (1'b0),
        .underrun_event    (1'b0),
        .instability_event (2'b00),
        .output_stopped    (1'b0),
        .live              (4'b0000),
        .overflow_event    (4'b0000),
        .underflow_event   (4'b0000),
        .lost_event        (4'b0000),
        .group_running     (4'b0000),
        .reference         (reference),
        .fill              (fill),
        .step_used         (step_used),
        .engine_busy       (1'b0),
        .resampler_busy    (1'b0)
    );

    always @(posedge core_clk) begin
        if (direct_table_write) begin
            direct_write_seen    <= 1'b1;
            direct_write_address <= direct_table_address;
        end
    end

    // The strobes change 1 ns after the edge, as a flop output would. Changed
    // at the edge from a task, they raced the register file's clock gate.
    task automatic direct_access(input logic [6:0] address, input logic [15:0] data, input logic release_reset);
        @(posedge core_clk);
        #1;
        direct_write   <= 1'b1;
        direct_address <= address;
        direct_data    <= data;
        if (release_reset) begin
            direct_datapath_rst_n <= 1'b1;
        end
        @(posedge core_clk);
        #1;
        direct_write <= 1'b0;
        wait_core(3);
    endtask

    // ------------------------------------------------------------------------
    // Resampler table port model
    // ------------------------------------------------------------------------

    // Three cycles of busy after a fetch, as the resampler's fetch pipeline.
    logic [47:0] table_store [1024];
    logic [2:0]  fetch_stage = '0;
    logic [9:0]  fetch_address;
    int          table_writes = 0;
    logic [9:0]  last_write_address;
    logic [47:0] last_write_data;

    assign table_busy = |fetch_stage;

    always_ff @(posedge core_clk) begin
        fetch_stage <= {fetch_stage[1:0], table_fetch};
        if (table_fetch) begin
            fetch_address <= table_address;
        end
        if (fetch_stage[2]) begin
            table_read_data <= table_store[fetch_address];
        end
        if (table_write) begin
            table_store[table_address] <= table_write_data;
            table_writes++;
            last_write_address <= table_address;
            last_write_data    <= table_write_data;
        end
    end

    // ------------------------------------------------------------------------
    // SPI master
    // ------------------------------------------------------------------------

    task automatic spi_bit(input logic out_bit, output logic in_bit);
        mosi = out_bit;
        #(SCLK_HALF);
        sclk = 1'b1;
        in_bit = miso;
        #(SCLK_HALF);
        sclk = 1'b0;
    endtask

    // Command byte, then frames of 16 bits. extra_bits adds a partial
    // frame before cs_n rises.
    task automatic spi_transfer(input logic read, input logic [6:0] address, input int frames,
                                input logic [15:0] write_words [16], output logic [15:0] read_words [16],
                                input int extra_bits = 0);
        logic [7:0] command;
        logic       in_bit;
        command = {read, address};
        cs_n = 1'b0;
        #(SCLK_HALF);
        for (int i = 7; i >= 0; i--) begin
            spi_bit(command[i], in_bit);
        end
        for (int f = 0; f < frames; f++) begin
            for (int i = 15; i >= 0; i--) begin
                spi_bit(write_words[f][i], in_bit);
                read_words[f][i] = in_bit;
            end
        end
        for (int i = 0; i < extra_bits; i++) begin
            spi_bit(1'b1, in_bit);
        end
        #(SCLK_HALF);
        cs_n = 1'b1;
        #(2 * SCLK_HALF);
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
        logic [15:0] words [16];
        logic [15:0] unused [16];
        words[0] = data;
        spi_transfer(1'b0, address, 1, words, unused);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
        logic [15:0] zeros [16];
        logic [15:0] words [16];
        for (int i = 0; i < 16; i++) zeros[i] = '0;
        spi_transfer(1'b1, address, 1, zeros, words);
        data = words[0];
    endtask

    // ------------------------------------------------------------------------
    // Engine model and DSD pin monitor
    // ------------------------------------------------------------------------

    // Words are pushed one bit per channel per cycle, channels 0..7, with
    // both engines in step. Every word has mixed bits, so that it never looks
    // like a silence period.
    logic        engines_on = 1'b0;
    logic        ignore_room = 1'b0;
    logic        start_on_release = 1'b0;
    logic [15:0] next_word = 16'h1001;
    logic [15:0] current_word;
    logic [15:0] released_word = '0;
    int          word_channel = -1;
    int          words_started = 0;
    int          push_limit = -1;

    always @(posedge core_clk) begin
        bit_valid <= '0;
        if (word_channel < 0 && ((engines_on && (room || ignore_room) && (push_limit < 0 || words_started < push_limit)) ||
                                 (start_on_release && u_output_sync.chain == 2'b01))) begin
            word_channel = 0;
            current_word = next_word;
            words_started++;
            if (start_on_release) begin
                released_word    = next_word;
                start_on_release = 1'b0;
            end
        end
        if (word_channel >= 0) begin
            bit_valid   <= 2'b11;
            bit_channel <= 3'(word_channel);
            bit_value   <= {current_word[8 + word_channel], current_word[word_channel]};
            if (word_channel == 7) begin
                word_channel = -1;
                next_word    = next_word + 16'h0203;
                if (next_word[7:0] == 8'h00 || next_word[7:0] == 8'hFF) begin
                    next_word = next_word + 16'h0203;
                end
            end else begin
                word_channel++;
            end
        end
    end

    // Expected stream: words whose eight bits all arrived out of reset
    logic [15:0] expected_words [$];
    logic [15:0] model_word;
    logic        model_good = 1'b0;
    int          words_pushed = 0;
    logic [4:0]  most_stored = '0;

    always @(posedge core_clk) begin
        if (bit_valid[0]) begin
            if (!output_rst_n) begin
                model_good = 1'b0;
            end else begin
                if (bit_channel == 3'd0) begin
                    model_good = 1'b1;
                end
                model_word[bit_channel]     = bit_value[0];
                model_word[8 + bit_channel] = bit_value[1];
                if (bit_channel == 3'd7 && model_good) begin
                    expected_words.push_back(model_word);
                    words_pushed++;
                end
            end
        end
        if (u_output.stored > most_stored) begin
            most_stored = u_output.stored;
        end
    end

    int          dsd_edges = 0;
    int          data_periods = 0;
    int          silence_periods = 0;
    int          pattern_errors = 0;
    int          order_errors = 0;
    int          underrun_periods = 0;
    int          underrun_events = 0;
    int          first_data_pushed = -1;
    logic        data_seen = 1'b0;
    logic        expect_silence = 1'b0;
    logic [15:0] first_after_reset = '0;
    logic        after_reset = 1'b0;

    // The pins are sampled just before the next rising edge, for the period
    // that the last edge opened.
    always @(posedge dsd_clk) begin
        if (dsd_por_n) begin
            logic [15:0] pins;
            logic        silence_bit;
            pins        = dsd_data;
            silence_bit = SILENCE[3'd7 - 3'((dsd_edges - 1) % 8)];
            if (dsd_edges > 0) begin
                if (pins == {16{silence_bit}}) begin
                    silence_periods++;
                    if (data_seen && dsd_rst_n) begin
                        underrun_periods++;
                    end
                end else if (expect_silence) begin
                    pattern_errors++;
                    $display("BENCH FAIL pins 0x%04h during output reset at %0t", pins, $time);
                end else if (expected_words.size() == 0) begin
                    order_errors++;
                    $display("BENCH FAIL pins 0x%04h with no word expected at %0t", pins, $time);
                end else begin
                    logic [15:0] word;
                    word = expected_words.pop_front();
                    data_periods++;
                    if (!data_seen) begin
                        first_data_pushed = words_pushed;
                        if (after_reset) begin
                            first_after_reset = pins;
                        end
                    end
                    data_seen = 1'b1;
                    if (pins != word) begin
                        order_errors++;
                        $display("BENCH FAIL pins 0x%04h, expected word 0x%04h at %0t", pins, word, $time);
                    end
                end
            end
            dsd_edges++;
        end
    end

    always @(posedge core_clk) begin
        if (underrun_event) begin
            underrun_events++;
        end
    end

    // Output frame event period in 64x mode
    int frame_events = 0;
    int last_frame_edge = -1;
    int frame_period_errors = 0;
    logic frame_check_on = 1'b0;

    always @(posedge core_clk) begin
        if (frame_event) begin
            frame_events++;
        end
    end

    always @(posedge dsd_clk) begin
        if (dsd_rst_n && u_output.frame_count == 8'd63) begin
            if (frame_check_on && last_frame_edge >= 0 && dsd_edges - last_frame_edge != 64) begin
                frame_period_errors++;
                $display("BENCH FAIL frame event after %0d edges", dsd_edges - last_frame_edge);
            end
            last_frame_edge = dsd_edges;
        end
        if (!dsd_rst_n) begin
            last_frame_edge = -1;
        end
    end

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin : watchdog
        #(20ms);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    logic [15:0] data;
    logic [15:0] words [16];
    logic [15:0] readback [16];
    logic [15:0] zeros [16];

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    initial begin
        for (int i = 0; i < 16; i++) zeros[i] = '0;
        #100;
        rst_n = 1'b1;
        wait_core(10);

        // Reset values and plain access
        spi_read(ID, data);
        check("ID", data, 16'h4C44);
        spi_read(GROUP, data);
        check("GROUP reset value", data, 16'h00E4);
        spi_write(CONTROL, 16'h0003);
        spi_read(CONTROL, data);
        check("CONTROL write", data, 16'h0003);
        check("run output", run, 1'b1);
        spi_write(CONTROL, 16'h0000);
        spi_write(7'h7F, 16'hFFFF);
        spi_read(7'h7F, data);
        check("unlisted address", data, 16'h0000);

        // Burst with auto-increment
        words[0] = 16'hA001; words[1] = 16'hB002; words[2] = 16'hC003; words[3] = 16'hD004;
        spi_transfer(1'b0, STEP_HI0, 4, words, readback);
        check("burst step 0", step_override[0], 32'hA001_B002);
        check("burst step 1", step_override[1], 32'hC003_D004);
        spi_transfer(1'b1, STEP_HI0, 4, zeros, readback);
        check("burst read 0", readback[0], 16'hA001);
        check("burst read 3", readback[3], 16'hD004);

        // Partial frame discarded
        spi_write(PHASE0, 16'h1357);
        words[0] = 16'h2468;
        spi_transfer(1'b0, PHASE0, 0, words, readback, 10);
        check("partial frame discarded", phase[0], 16'h1357);
        spi_transfer(1'b0, PHASE0, 1, words, readback, 9);
        check("full frame then partial", phase[0], 16'h2468);
        check("no write past partial", phase[1], 16'h0000);

        // Read-only and derived registers
        spi_read(7'h1E, data);
        check("GROUP_STATUS", data, {4'd0, 2'd3, 2'd2, 2'd1, 2'd0, 4'b1001});
        spi_read(7'h21, data);
        check("FILL 1", data, 16'd20);
        spi_transfer(1'b1, 7'h24, 2, zeros, readback);
        check("STEP_USED 0", {readback[0], readback[1]}, 32'h1234_5678);
        spi_write(TRIM, 16'hFF80);
        check("TRIM", $unsigned(trim), 16'hFF80);

        // W1C and sticky status
        @(posedge core_clk) overflow_event <= 4'b0010;
        @(posedge core_clk) overflow_event <= 4'b0000;
        spi_read(PORT_STATUS, data);
        check("OVERFLOW sticky", data, 16'h0025);
        spi_write(PORT_STATUS, 16'h0000);
        spi_read(PORT_STATUS, data);
        check("W1C zero keeps", data, 16'h0025);
        spi_write(PORT_STATUS, 16'h0020);
        spi_read(PORT_STATUS, data);
        check("W1C one clears", data, 16'h0005);

        // Counters
        spi_write(COUNTER_CTRL, 16'h0001);
        spi_transfer(1'b1, CYCLES_HI, 2, zeros, readback);
        check("CYCLES after CLEAR below 2000", {readback[0], readback[1]} < 32'd2000 && {readback[0], readback[1]} > 32'd100, 1'b1);
        spi_write(COUNTER_CTRL, 16'h0002);
        spi_transfer(1'b1, CYCLES_HI, 2, zeros, readback);
        spi_transfer(1'b1, CYCLES_HI, 2, zeros, words);
        check("FREEZE holds CYCLES", {words[0], words[1]}, {readback[0], readback[1]});
        spi_read(COUNTER_CTRL, data);
        check("COUNTER_CTRL reads FREEZE only", data, 16'h0002);
        spi_write(COUNTER_CTRL, 16'h0000);
        @(posedge core_clk) engine_busy <= 1'b1;
        wait_core(99);
        @(posedge core_clk) engine_busy <= 1'b0;
        spi_transfer(1'b1, ENGINE_HI, 2, zeros, readback);
        check("ENGINE_BUSY counts", {readback[0], readback[1]}, 32'd100);
        @(posedge core_clk) instability_event <= 2'b11;
        wait_core(2);
        @(posedge core_clk) instability_event <= 2'b00;
        spi_read(INSTABILITY, data);
        check("INSTABILITIES counts both engines", data, 16'd6);
        @(posedge core_clk) instability_event <= 2'b11;
        wait_core(33000);
        @(posedge core_clk) instability_event <= 2'b00;
        spi_read(INSTABILITY, data);
        check("INSTABILITIES saturates", data, 16'hFFFF);
        spi_read(STATUS, data);
        check("INSTABILITY sticky", data[4], 1'b1);
        spi_write(STATUS, 16'h0010);
        spi_write(COUNTER_CTRL, 16'h0001);
        spi_read(INSTABILITY, data);
        check("CLEAR zeroes INSTABILITIES", data, 16'h0000);

        // Table write and read-back
        spi_write(TABLE_ADDR, 16'd5);
        words[0] = 16'h0BAD; words[1] = 16'hCAFE; words[2] = 16'h1234;
        spi_transfer(1'b0, TABLE_DATA, 3, words, readback);
        check("table write count", table_writes, 1);
        check("table write address", last_write_address, 10'd5);
        check("table write data", last_write_data, 48'h0BAD_CAFE_1234);
        spi_read(TABLE_ADDR, data);
        check("TABLE_ADDR after commit", data, 16'd6);
        spi_write(TABLE_ADDR, 16'd5);
        spi_read(STATUS, data);
        check("TABLE_BUSY clear after fetch", data[2], 1'b0);
        spi_transfer(1'b1, TABLE_DATA, 3, zeros, readback);
        check("table read high", readback[0], 16'h0BAD);
        check("table read middle", readback[1], 16'hCAFE);
        check("table read low", readback[2], 16'h1234);
        spi_read(TABLE_ADDR, data);
        check("TABLE_ADDR after read", data, 16'd6);
        spi_write(TABLE_ADDR, 16'd1023);
        spi_transfer(1'b0, TABLE_DATA, 3, words, readback);
        spi_read(TABLE_ADDR, data);
        check("TABLE_ADDR wraps", data, 16'd0);
        spi_read(STATUS, data);
        check("no refusal when stopped", data[0], 1'b0);

        // Refusals: running, datapath reset, clear
        spi_write(CONTROL, 16'h0002);
        spi_write(TABLE_ADDR, 16'd5);
        spi_transfer(1'b1, TABLE_DATA, 1, zeros, readback);
        check("fetch while running returns 0", readback[0], 16'h0000);
        spi_write(TABLE_ADDR, 16'd40);
        spi_transfer(1'b0, TABLE_DATA, 3, words, readback);
        check("commit while running refused", table_writes, 2);
        spi_read(TABLE_ADDR, data);
        check("refused commit increments", data, 16'd41);
        spi_read(STATUS, data);
        check("TABLE_REFUSED set", data[0], 1'b1);
        spi_write(STATUS, 16'h0001);
        spi_read(STATUS, data);
        check("TABLE_REFUSED W1C", data[0], 1'b0);
        spi_write(CONTROL, 16'h0000);

        spi_write(SOFT_RESET, 16'h0020);
        spi_transfer(1'b0, TABLE_DATA, 3, words, readback);
        check("commit in datapath reset refused", table_writes, 2);
        spi_read(STATUS, data);
        check("refused in datapath reset", data[0], 1'b1);
        spi_write(STATUS, 16'h0001);

        // A write in the first cycle after the datapath reset ends commits.
        // The SOFT_RESET write and the third TABLE_DATA write share one
        // transaction, so the commit follows the release by one frame only.
        words[0] = 16'h1111; words[1] = 16'h2222;
        spi_write(TABLE_ADDR, 16'd7);
        spi_transfer(1'b0, TABLE_DATA, 2, words, readback);
        spi_write(SOFT_RESET, 16'h0000);
        wait (datapath_rst_n);
        words[0] = 16'h3333;
        spi_transfer(1'b0, TABLE_DATA, 1, words, readback);
        check("commit after datapath reset", last_write_data, 48'h1111_2222_3333);
        check("commit after datapath reset address", last_write_address, 10'd7);

        clear_busy = 1'b1;
        spi_write(TABLE_ADDR, 16'd9);
        spi_transfer(1'b0, TABLE_DATA, 3, words, readback);
        clear_busy = 1'b0;
        check("commit during clear refused", table_writes, 3);
        spi_read(STATUS, data);
        check("refused during clear", data[0], 1'b1);
        spi_write(STATUS, 16'h0001);

        // Table commit at the edges of a datapath reset, at the ports
        direct_access(TABLE_ADDR, 16'd3, 1'b0);
        direct_access(TABLE_DATA, 16'hAAAA, 1'b0);
        direct_access(TABLE_DATA, 16'hBBBB, 1'b0);
        direct_datapath_rst_n = 1'b0;
        wait_core(5);
        direct_access(TABLE_DATA, 16'hCCCC, 1'b1);
        check("commit in first cycle after datapath reset", direct_write_seen, 1'b1);
        check("commit address", direct_write_address, 10'd3);
        check("commit data", direct_table_write_data, 48'hAAAA_BBBB_CCCC);
        direct_write_seen = 1'b0;
        direct_access(TABLE_DATA, 16'hAAAA, 1'b0);
        direct_access(TABLE_DATA, 16'hBBBB, 1'b0);
        @(posedge core_clk);
        direct_datapath_rst_n <= 1'b0;
        direct_access(TABLE_DATA, 16'hCCCC, 1'b0);
        direct_datapath_rst_n = 1'b1;
        check("commit in last cycle of datapath reset refused", direct_write_seen, 1'b0);
        direct_address = STATUS;
        #1;
        check("refusal flagged at the ports", direct_read_data[0], 1'b1);

        // --------------------------------------------------------------------
        // Output buffer
        // --------------------------------------------------------------------

        // Silence before start, then start at eight words
        check("silence before start", pattern_errors + order_errors + data_periods, 0);
        check("pins toggle before start", silence_periods > 8, 1'b1);
        push_limit = 7;
        engines_on = 1'b1;
        repeat (100) @(posedge dsd_clk);
        check("no start at seven words", data_periods, 0);
        push_limit = 8;
        wait (data_seen);
        check("start at the eighth word", first_data_pushed, 8);
        push_limit = -1;
        repeat (200) @(posedge dsd_clk);
        check("no underrun while fed", underrun_periods, 0);

        // Underrun: the engines stop, the buffer drains
        engines_on = 1'b0;
        repeat (40) @(posedge dsd_clk);
        check("underrun periods seen", underrun_periods > 10, 1'b1);
        engines_on = 1'b1;
        repeat (40) @(posedge dsd_clk);
        wait_core(10);
        check("underrun events match periods", underrun_events, underrun_periods);
        spi_read(UNDERRUNS, data);
        check("UNDERRUNS counter", data, 16'(underrun_periods));
        spi_read(STATUS, data);
        check("OUT_UNDERRUN sticky", data[3], 1'b1);

        // Output reset in mid-traffic: the pattern continues, bits sent
        // during the reset are dropped, and a word that starts in the first
        // cycle after the release is the first word out.
        spi_write(SOFT_RESET, 16'h0010);
        wait (!dsd_rst_n);
        @(posedge dsd_clk);
        #1;
        expect_silence = 1'b1;
        expected_words.delete();
        data_seen   = 1'b0;
        after_reset = 1'b1;
        ignore_room = 1'b1;
        repeat (30) @(posedge dsd_clk);
        check("output reset holds room low", room, 1'b0);
        engines_on = 1'b0;
        wait (word_channel < 0);
        ignore_room      = 1'b0;
        start_on_release = 1'b1;
        spi_write(SOFT_RESET, 16'h0000);
        wait (output_rst_n);
        engines_on = 1'b1;
        wait (dsd_rst_n);
        expect_silence = 1'b0;
        wait (data_seen);
        repeat (50) @(posedge dsd_clk);
        check("first word after output reset", first_after_reset, released_word);
        check("pattern held through output reset", pattern_errors, 0);
        check("data order", order_errors, 0);
        check("most words stored", most_stored, 5'd14);

        // Output frame events and stopped detection. DSD_MODE changed while
        // the output side ran earlier, so only periods from here count.
        frame_check_on = 1'b1;
        repeat (300) @(posedge dsd_clk);
        check("frame event period", frame_period_errors, 0);
        check("frame events seen", frame_events > 4, 1'b1);
        check("not stopped while DSD_CLK runs", stopped, 1'b0);
        dsd_run = 1'b0;
        wait_core(31000);
        check("not stopped before 32768 cycles", stopped, 1'b0);
        wait_core(2500);
        check("stopped without DSD_CLK", stopped, 1'b1);
        spi_read(STATUS, data);
        check("OUT_STOPPED", data[5], 1'b1);
        dsd_run = 1'b1;
        repeat (130) @(posedge dsd_clk);
        wait_core(10);
        check("stopped clears when DSD_CLK returns", stopped, 1'b0);

        if (errors == 0 && pattern_errors == 0 && order_errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors + pattern_errors + order_errors);
        end
        $finish;
    end

    final begin
        $display("summary: %0d data periods, %0d silence periods, %0d underrun periods, %0d frame events",
                 data_periods, silence_periods, underrun_periods, frame_events);
    end

endmodule
