// ============================================================================
// leyburn_tb.sv  Self-checking chip testbench, pins only
// ============================================================================

`timescale 1ns/1ps

module leyburn_tb;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [6:0] ID             = 7'h00;
    localparam logic [6:0] CONTROL        = 7'h01;
    localparam logic [6:0] SOFT_RESET     = 7'h02;
    localparam logic [6:0] GROUP          = 7'h03;
    localparam logic [6:0] OVERRIDE       = 7'h04;
    localparam logic [6:0] TABLE_ADDR     = 7'h05;
    localparam logic [6:0] TABLE_DATA     = 7'h06;
    localparam logic [6:0] STATUS         = 7'h07;
    localparam logic [6:0] STEP_HI        = 7'h08;
    localparam logic [6:0] PHASE          = 7'h10;
    localparam logic [6:0] COUNTER_CTRL   = 7'h14;
    localparam logic [6:0] UNDERRUNS      = 7'h15;
    localparam logic [6:0] INSTABILITIES  = 7'h1C;
    localparam logic [6:0] PORT_STATUS    = 7'h1D;
    localparam logic [6:0] GROUP_STATUS   = 7'h1E;
    localparam logic [6:0] FILL           = 7'h20;
    localparam logic [6:0] STEP_USED_HI   = 7'h24;
    localparam logic [6:0] TRIM           = 7'h2C;

    localparam logic [15:0] CHIP_ID       = 16'h4C44;

    localparam int RUN_BIT                = 1;
    localparam int OUT_RST_BIT            = 4;
    localparam int DP_RST_BIT             = 5;

    localparam int TABLE_REFUSED_BIT      = 0;
    localparam int CLEAR_BUSY_BIT         = 1;
    localparam int TABLE_BUSY_BIT         = 2;
    localparam int OUT_UNDERRUN_BIT       = 3;
    localparam int INSTABILITY_BIT        = 4;
    localparam int OUT_STOPPED_BIT        = 5;

    // ------------------------------------------------------------------------
    // Parameter block written by tb/gen_vectors.py
    // ------------------------------------------------------------------------

    localparam int PARAM_BITS      = 0;
    localparam int PARAM_FRAMES    = 1;
    localparam int PARAM_MODE      = 2;
    localparam int PARAM_DSD_PS    = 3;
    localparam int PARAM_OVERRIDE  = 4;
    localparam int PARAM_GROUP     = 5;
    localparam int PARAM_WORDS     = 6;
    localparam int PARAM_COMPARE   = 7;
    localparam int PARAM_STEP      = 8;
    localparam int PARAM_PHASE     = 12;
    localparam int PARAM_BCLK_PS   = 16;
    localparam int PARAM_OFFSET_PS = 20;
    localparam int PARAM_TRIM      = 24;
    localparam int PARAM_WIDTH     = 25;

    localparam int MAX_FRAMES      = 2048;
    localparam int MAX_BITS        = 16384;
    localparam int CAPTURE_DEPTH   = 65536;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic        core_clk;
    logic        rst_n;
    logic [3:0]  tdm_bclk;
    logic [3:0]  tdm_fsync;
    logic [3:0]  tdm_data;
    logic        dsd_clk;
    logic [15:0] dsd_data;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic [2:0]  scan_out;

    leyburn_chip dut (
        .tdm0_bclk  (tdm_bclk[0]),
        .tdm0_fsync (tdm_fsync[0]),
        .tdm0_data  (tdm_data[0]),
        .tdm1_bclk  (tdm_bclk[1]),
        .tdm1_fsync (tdm_fsync[1]),
        .tdm1_data  (tdm_data[1]),
        .tdm2_bclk  (tdm_bclk[2]),
        .tdm2_fsync (tdm_fsync[2]),
        .tdm2_data  (tdm_data[2]),
        .tdm3_bclk  (tdm_bclk[3]),
        .tdm3_fsync (tdm_fsync[3]),
        .tdm3_data  (tdm_data[3]),
        .dsd_clk    (dsd_clk),
        .dsd_data   (dsd_data),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .spi_sclk   (spi_sclk),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (3'b000),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    string       test_name;
    real         core_period;
    int          errors;

    logic [31:0] params [32];
    logic [23:0] samples [4 * 4 * MAX_FRAMES];
    logic [31:0] expected [16 * MAX_BITS / 32];
    logic [47:0] table_words [1024];
    logic [11:0] word_list [1024];
    int          frames;
    int          model_bits;
    int          expected_stride;

    // Loop bounds held in variables that never change. Verilator unrolls a
    // loop whose bound is a literal and inlines each task at every call, so
    // literal bounds made the main process about 59 MB of C++, whose compile
    // took about 35 minutes; with these it is about 4.5 MB.
    int          count_1 = 1, count_3 = 3, count_4 = 4, count_6 = 6, count_8 = 8, count_10 = 10, count_12 = 12,
                 count_13 = 13, count_16 = 16, count_17 = 17, count_32 = 32, count_64 = 64, count_96 = 96;
    int          top_7 = 7, top_15 = 15;

    task automatic fail(input string message);
        errors++;
        $display("[%0t] ERROR %s", $time, message);
    endtask

    task automatic note(input string message);
        $display("[%0t] %s", $time, message);
    endtask

    // ------------------------------------------------------------------------
    // Core clock
    // ------------------------------------------------------------------------

    initial begin
        core_clk = 1'b0;
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    // ------------------------------------------------------------------------
    // TDM sources
    // ------------------------------------------------------------------------

    real bclk_period [4];
    real bclk_origin [4];
    bit  bclk_enable [4];
    int  start_frame [4];
    int  stop_frame [4];
    int  frames_sent [4];
    bit  sources_on;
    bit  slot_mirror;
    bit  quiet_frame [MAX_FRAMES];

    localparam real LAUNCH_NS = 5.0;
    localparam int  IDLE      = 32'h7FFF_FFFF;

    function automatic logic source_bit(input int port, input longint bit_index, output logic fsync);
        int frame;
        int position;
        int slot;
        int index;
        logic [23:0] sample;

        frame = int'(bit_index / 128);
        position = int'(bit_index % 128);
        slot = position / 32;
        fsync = 1'b0;
        if (frame < start_frame[port] || frame >= stop_frame[port])
            return 1'($urandom);
        index = frame - start_frame[port];
        if (slot_mirror) begin
            slot = slot & 2;
            index = index % frames;
        end
        sample = (index < frames) ? samples[((port * frames) + index) * 4 + slot] : 24'h0;
        if (frame < MAX_FRAMES && quiet_frame[frame])
            sample = 24'h0;
        fsync = (position == 0);
        if (position % 32 >= 24)
            return 1'($urandom);
        return sample[23 - position % 32];
    endfunction

    for (genvar port = 0; port < 4; port++) begin : source
        initial begin
            longint bit_index;
            real     rise;
            logic    fsync;
            logic    value;

            tdm_bclk[port] = 1'b0;
            tdm_fsync[port] = 1'b0;
            tdm_data[port] = 1'b0;
            wait (sources_on);
            forever begin
                if (!bclk_enable[port]) begin
                    tdm_bclk[port] = 1'b0;
                    wait (bclk_enable[port]);
                end
                bit_index = longint'($ceil(($realtime - bclk_origin[port]) / bclk_period[port]));
                rise = bclk_origin[port] + real'(bit_index) * bclk_period[port];
                if (rise > $realtime)
                    #(rise - $realtime);
                tdm_bclk[port] = 1'b1;
                #(LAUNCH_NS);
                bit_index = longint'($floor(($realtime - LAUNCH_NS - bclk_origin[port]) / bclk_period[port] + 0.5));
                value = source_bit(port, bit_index, fsync);
                tdm_fsync[port] = fsync;
                tdm_data[port] = value;
                if (fsync)
                    frames_sent[port]++;
                #(bclk_period[port] / 2.0 - LAUNCH_NS);
                tdm_bclk[port] = 1'b0;
            end
        end
    end

    function automatic int current_frame(input int port);
        return int'($floor(($realtime - bclk_origin[port]) / (128.0 * bclk_period[port])));
    endfunction

    function automatic int lowest_port(input logic [3:0] mask);
        for (int port = 0; port < count_4; port++)
            if (mask[port])
                return port;
        return 0;
    endfunction

    // Members keep their skew, because every frame grid moves together.
    task automatic resume_ports(input logic [3:0] mask);
        int frame;

        frame = current_frame(lowest_port(mask)) + 2;
        for (int port = 0; port < count_4; port++)
            if (mask[port]) begin
                start_frame[port] = frame;
                stop_frame[port] = IDLE;
                frames_sent[port] = 0;
            end
    endtask

    task automatic halt_ports(input logic [3:0] mask);
        for (int port = 0; port < count_4; port++)
            if (mask[port])
                stop_frame[port] = current_frame(port) + 1;
    endtask

    // Shift the frame grids of a group so that its earliest member's frame 0
    // FSYNC is captured on the given BCLK edge after the time stamp.
    task automatic rebase_ports(input logic [3:0] mask, input real stamp, input int edge_count);
        int     earliest;
        longint first_edge;
        longint launch;
        longint shift;
        int     frame;

        earliest = lowest_port(mask);
        for (int port = 0; port < count_4; port++)
            if (mask[port] && bclk_origin[port] < bclk_origin[earliest])
                earliest = port;
        first_edge = longint'($ceil((stamp - bclk_origin[earliest]) / bclk_period[earliest]));
        launch = first_edge + edge_count - 2;
        shift = launch % 128;
        frame = int'((launch - shift) / 128);
        for (int port = 0; port < count_4; port++)
            if (mask[port]) begin
                bclk_origin[port] += real'(shift) * bclk_period[port];
                start_frame[port] = frame;
                stop_frame[port] = IDLE;
                frames_sent[port] = 0;
            end
    endtask

    function automatic logic [3:0] group_members(input int group);
        logic [3:0] mask;
        logic [7:0] assignment;

        assignment = params[PARAM_GROUP][7:0];
        for (int port = 0; port < count_4; port++)
            mask[port] = (assignment[2 * port +: 2] == 2'(group));
        return mask;
    endfunction

    task automatic resume_groups(input logic [3:0] ports);
        for (int group = 0; group < count_4; group++)
            if ((group_members(group) & ports) != 4'b0)
                resume_ports(group_members(group) & ports);
    endtask

    // ------------------------------------------------------------------------
    // DSD clock and capture
    // ------------------------------------------------------------------------

    real         dsd_period;
    bit          dsd_enable;
    bit          capture_on;
    logic [15:0] captured [CAPTURE_DEPTH];
    int          captured_count;

    initial begin
        dsd_clk = 1'b0;
        forever begin
            if (!dsd_enable) begin
                dsd_clk = 1'b0;
                wait (dsd_enable);
            end
            #(dsd_period - dsd_period / 2.0 - 1.0);
            if (capture_on && captured_count < CAPTURE_DEPTH) begin
                captured[captured_count] = dsd_data;
                captured_count++;
            end
            #1.0;
            dsd_clk = 1'b1;
            #(dsd_period / 2.0);
            dsd_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // SPI master, mode 0
    // ------------------------------------------------------------------------

    real         spi_half;
    logic [15:0] spi_buffer [4096];
    event        spi_frame_end;
    real         spi_frame_end_time;
    real         spi_command_end_time;

    task automatic spi_shift(input logic value, output logic sampled);
        spi_mosi = value;
        #(spi_half);
        sampled = spi_miso;
        spi_sclk = 1'b1;
        #(spi_half);
        spi_sclk = 1'b0;
    endtask

    task automatic spi_transfer(input logic [7:0] command, input int count);
        logic sampled;
        logic [15:0] word;

        spi_cs_n = 1'b0;
        #(spi_half);
        for (int index = top_7; index >= 0; index--)
            spi_shift(command[index], sampled);
        spi_command_end_time = $realtime - spi_half;
        for (int frame = 0; frame < count; frame++) begin
            for (int index = top_15; index >= 0; index--) begin
                spi_shift(spi_buffer[frame][index], sampled);
                word[index] = sampled;
                if (index == 0) begin
                    spi_frame_end_time = $realtime - spi_half;
                    -> spi_frame_end;
                end
            end
            spi_buffer[frame] = word;
        end
        #(spi_half);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(120.0);
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
        spi_buffer[0] = value;
        spi_transfer({1'b0, address}, 1);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
        spi_buffer[0] = 16'h0;
        spi_transfer({1'b1, address}, 1);
        value = spi_buffer[0];
    endtask

    task automatic burst_read(input logic [6:0] address, input int count);
        for (int index = 0; index < count; index++)
            spi_buffer[index] = 16'h0;
        spi_transfer({1'b1, address}, count);
    endtask

    task automatic expect_register(input logic [6:0] address, input logic [15:0] mask,
                                   input logic [15:0] value, input string what);
        logic [15:0] read_value;

        reg_read(address, read_value);
        if ((read_value & mask) !== (value & mask))
            fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                           what, address, read_value, value, mask));
    endtask

    function automatic logic [15:0] control_value(input bit run);
        return {14'b0, run, params[PARAM_MODE] == 256};
    endfunction

    // ------------------------------------------------------------------------
    // Coefficient table
    // ------------------------------------------------------------------------

    // Contiguous addresses go in one transaction, since TABLE_ADDR advances
    // after every third TABLE_DATA frame.
    task automatic load_words(input int count);
        int index;
        int first;
        int length;

        index = 0;
        while (index < count) begin
            first = word_list[index];
            length = 1;
            while (index + length < count && word_list[index + length] == first + length)
                length++;
            spi_buffer[0] = 16'(first);
            for (int word = 0; word < length; word++) begin
                spi_buffer[1 + 3 * word] = table_words[first + word][47:32];
                spi_buffer[2 + 3 * word] = table_words[first + word][31:16];
                spi_buffer[3 + 3 * word] = table_words[first + word][15:0];
            end
            spi_transfer({1'b0, TABLE_ADDR}, 1 + 3 * length);
            index += length;
        end
    endtask

    task automatic read_words(input int first, input int length, output logic [47:0] values [64]);
        reg_write(TABLE_ADDR, 16'(first));
        burst_read(TABLE_DATA, 3 * length);
        for (int word = 0; word < length; word++)
            values[word] = {spi_buffer[3 * word], spi_buffer[3 * word + 1], spi_buffer[3 * word + 2]};
    endtask

    // One transaction per word: the third read of a word already fetched the
    // next one, so only the first word of a run needs TABLE_ADDR.
    task automatic check_words(input int count, input string what);
        logic [47:0] value;
        int index;

        index = 0;
        while (index < count) begin
            if (index == 0 || word_list[index] != word_list[index - 1] + 1)
                reg_write(TABLE_ADDR, 16'(word_list[index]));
            burst_read(TABLE_DATA, 3);
            value = {spi_buffer[0], spi_buffer[1], spi_buffer[2]};
            if (value !== table_words[word_list[index]])
                fail($sformatf("%s: table word %0d reads %012h, expected %012h",
                               what, word_list[index], value, table_words[word_list[index]]));
            index++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream checks
    // ------------------------------------------------------------------------

    localparam logic [7:0] SILENCE = 8'h69;

    function automatic logic expected_bit(input int channel, input int index);
        logic [31:0] word;

        word = expected[channel * expected_stride + index / 32];
        return word[31 - index % 32];
    endfunction

    // Every pin carries the same rotation of 0x69 over the window.
    task automatic check_silence(input int first, input int last, input string what);
        int  phase;
        bit  matched;
        logic [15:0] want;

        if (last - first < 16) begin
            fail($sformatf("%s: silence window of %0d periods is too short", what, last - first));
            return;
        end
        matched = 0;
        for (phase = 0; phase < 8 && !matched; phase++) begin
            matched = 1;
            for (int index = first; index < last && matched; index++) begin
                want = {16{SILENCE[7 - (index + phase) % 8]}};
                if (captured[index] !== want)
                    matched = 0;
            end
        end
        if (!matched)
            fail($sformatf("%s: pins do not carry the 0x69 pattern in periods %0d..%0d (first word %04h)",
                           what, first, last - 1, captured[first]));
    endtask

    task automatic check_identical(input int first, input int last, input string what);
        for (int index = first; index < last; index++)
            if (captured[index] !== 16'h0000 && captured[index] !== 16'hFFFF) begin
                fail($sformatf("%s: DSD outputs differ in period %0d: %04h", what, index, captured[index]));
                return;
            end
    endtask

    // The model stream starts where the group's channel starts, so its first
    // bit is searched for after the window opens; from there every captured
    // bit up to the window end must equal the model's.
    task automatic check_stream(input int channel, input int first, input int last,
                                input int minimum, input string what, output int start);
        int best;
        int best_length;
        int length;
        int compared;
        logic [63:0] captured_bits;
        logic [63:0] model_prefix;

        start = -1;
        best = -1;
        best_length = -1;
        for (int position = first; position + minimum <= last && start < 0; position++) begin
            // if rather than ?: here and below: the loops unroll into every
            // call site, and a covered ?: becomes a C++ lambda in Verilator's
            // coverage model, too many for one coroutine
            compared = model_bits;
            if (last - position < model_bits)
                compared = last - position;
            length = 0;
            while (length < compared && captured[position + length][channel] === expected_bit(channel, length))
                length++;
            if (length == compared)
                start = position;
            else if (length > best_length) begin
                best = position;
                best_length = length;
            end
        end
        if (start < 0) begin
            fail($sformatf("%s: channel %0d does not carry the model stream in periods %0d..%0d for %0d bits (longest match %0d bits at %0d)",
                           what, channel, first, last - 1, minimum, best_length, best));
            for (int index = 0; index < count_64; index++) begin
                captured_bits[63 - index] = 1'b0;
                if (best + index < last)
                    captured_bits[63 - index] = captured[best + index][channel];
                model_prefix[63 - index] = expected_bit(channel, index);
            end
            note($sformatf("  captured %016h, model %016h", captured_bits, model_prefix));
        end
    endtask

    // With lead_in set the group must have started on a word count that is a
    // multiple of eight, so the core pattern ends in 0x69 just before it.
    task automatic check_channels(input logic [15:0] channels, input int first, input int last,
                                  input int minimum, input string what, input bit lead_in = 1'b0);
        int start;
        int reported;
        logic [7:0] lead;

        reported = -1;
        for (int channel = 0; channel < count_16; channel++)
            if (channels[channel]) begin
                check_stream(channel, first, last, minimum, what, start);
                if (lead_in && start >= first + 8) begin
                    for (int index = 0; index < count_8; index++)
                        lead[7 - index] = captured[start - 8 + index][channel];
                    if (lead !== SILENCE)
                        fail($sformatf("%s: channel %0d carries %02h before its stream, expected the core pattern %02h",
                                       what, channel, lead, SILENCE));
                end else if (lead_in && start >= 0)
                    fail($sformatf("%s: channel %0d starts too early for its lead-in", what, channel));
                if (start >= 0 && reported < 0) begin
                    reported = start;
                    note($sformatf("%s: model stream from period %0d, %0d bits compared on channels %04h",
                                   what, start, (last - start < model_bits) ? last - start : model_bits,
                                   channels));
                end
            end
    endtask

    task automatic check_not_silent(input int channel, input int first, input int last, input string what);
        int changes;

        changes = 0;
        for (int index = first + 8; index < last; index++)
            if (captured[index][channel] !== captured[index - 8][channel])
                changes++;
        if (changes < (last - first) / 8)
            fail($sformatf("%s: channel %0d looks silent in periods %0d..%0d", what, channel, first, last - 1));
    endtask

    // ------------------------------------------------------------------------
    // Chip bring-up
    // ------------------------------------------------------------------------

    // Periods between a soft reset write starting and its effect at the pins
    function automatic int settle_periods();
        return int'(3000.0 / dsd_period) + 24;
    endfunction

    task automatic wait_us(input real microseconds);
        #(microseconds * 1000.0);
    endtask

    task automatic wait_running(input logic [3:0] groups, input real limit_us, input string what);
        logic [15:0] status;
        real deadline;

        deadline = $realtime + limit_us * 1000.0;
        forever begin
            reg_read(GROUP_STATUS, status);
            if ((status[3:0] & groups) == groups)
                return;
            if ($realtime > deadline) begin
                fail($sformatf("%s: groups %b not running after %0.0f us (GROUP_STATUS %04h)",
                               what, groups, limit_us, status));
                return;
            end
            wait_us(5.0);
        end
    endtask

    task automatic apply_reset();
        rst_n = 1'b0;
        capture_on = 1'b0;
        #(20.0 * core_period);
        rst_n = 1'b1;
        #(300.0 * core_period);
        capture_on = 1'b1;
    endtask

    task automatic configure(input bit run);
        logic [15:0] value;

        // DSD_MODE is taken only while the output side is in reset
        reg_write(SOFT_RESET, 16'(1 << OUT_RST_BIT));
        reg_write(CONTROL, control_value(1'b0));
        reg_write(SOFT_RESET, 16'h0000);

        reg_write(GROUP, params[PARAM_GROUP][15:0]);
        for (int group = 0; group < count_4; group++) begin
            spi_buffer[2 * group] = params[PARAM_STEP + group][31:16];
            spi_buffer[2 * group + 1] = params[PARAM_STEP + group][15:0];
            spi_buffer[8 + group] = params[PARAM_PHASE + group][15:0];
        end
        spi_transfer({1'b0, STEP_HI}, 12);
        reg_write(OVERRIDE, params[PARAM_OVERRIDE][15:0]);
        reg_write(TRIM, params[PARAM_TRIM][15:0]);
        load_words(params[PARAM_WORDS]);
        reg_read(STATUS, value);
        if (value[TABLE_REFUSED_BIT])
            fail("table load refused while the datapath is stopped");
        reg_write(CONTROL, control_value(run));

        // Underruns from the clear after rst_n are not the run's
        reg_write(COUNTER_CTRL, 16'h0001);
        reg_write(STATUS, 16'(1 << OUT_UNDERRUN_BIT));
    endtask

    task automatic load_case();
        string base;

        base = {"tests/cases/", test_name};
        $readmemh({base, "_params.hex"}, params);
        if (params[PARAM_MODE] !== 32'd64 && params[PARAM_MODE] !== 32'd256) begin
            $display("BENCH FAIL cannot read %s_params.hex", base);
            $finish;
        end
        frames = params[PARAM_FRAMES];
        model_bits = params[PARAM_BITS];
        expected_stride = (model_bits + 31) / 32;
        $readmemh({base, "_samples.hex"}, samples, 0, 16 * frames - 1);
        $readmemh("tests/cases/table.hex", table_words);
        if (params[PARAM_WORDS] != 0)
            $readmemh({base, "_words.hex"}, word_list, 0, params[PARAM_WORDS] - 1);
        if (params[PARAM_COMPARE] != 0) begin
            $readmemh({base, "_expected.hex"}, expected, 0, 16 * expected_stride - 1);
            note($sformatf("%s: model streams for INTEGRATOR_WIDTH %0d", test_name, params[PARAM_WIDTH]));
        end
        dsd_period = real'(params[PARAM_DSD_PS]) / 1000.0;
        for (int port = 0; port < count_4; port++) begin
            bclk_period[port] = real'(params[PARAM_BCLK_PS + port]) / 1000.0;
            bclk_origin[port] = real'($signed(params[PARAM_OFFSET_PS + port])) / 1000.0
                                - 512.0 * bclk_period[port];
            bclk_enable[port] = 1'b1;
            start_frame[port] = IDLE;
            stop_frame[port] = IDLE;
        end
    endtask

    task automatic check_ports_clean(input logic [3:0] ports, input string what);
        logic [15:0] value;

        reg_read(PORT_STATUS, value);
        for (int port = 0; port < count_4; port++)
            if (ports[port] && (value[4 + port] || value[8 + port] || value[12 + port] || !value[port]))
                fail($sformatf("%s: port %0d PORT_STATUS %04h (live, no overflow, underflow or loss expected)",
                               what, port, value));
    endtask

    // ------------------------------------------------------------------------
    // Run: smoke
    // ------------------------------------------------------------------------

    // Writes take effect and reads sample a fixed number of cycles after
    // the SCLK edge, so the count matches the edge spacing to a cycle or two.
    task automatic check_cycles(input logic [31:0] count, input real span, input string what);
        int expected;

        expected = int'(span / core_period);
        if (int'(count) < expected - 3 || int'(count) > expected + 3)
            fail($sformatf("%s: reads %0d, expected %0d +- 3 cycles", what, count, expected));
    endtask

    task automatic run_smoke();
        logic [15:0] value;
        logic [15:0] first_cycles;
        logic sampled;
        real cleared;
        real frozen;

        expect_register(ID, 16'hFFFF, CHIP_ID, "ID");
        expect_register(CONTROL, 16'hFFFF, 16'h0000, "CONTROL after reset");
        expect_register(SOFT_RESET, 16'hFFFF, 16'h0000, "SOFT_RESET after reset");
        expect_register(GROUP, 16'hFFFF, 16'h00E4, "GROUP after reset");
        expect_register(OVERRIDE, 16'hFFFF, 16'h0000, "OVERRIDE after reset");
        expect_register(TRIM, 16'hFFFF, 16'h0000, "TRIM after reset");
        expect_register(STATUS, 16'h0037, 16'h0000, "STATUS after the clear");
        reg_read(UNDERRUNS, value);
        note($sformatf("UNDERRUNS %0d after rst_n", value));
        if (spi_miso !== 1'b0)
            fail("MISO is not low while cs_n is high");

        // Write and read back
        reg_write(GROUP, 16'h001B);
        expect_register(GROUP, 16'hFFFF, 16'h001B, "GROUP write");
        reg_write(GROUP, 16'h00E4);
        reg_write(ID, 16'h0000);
        expect_register(ID, 16'hFFFF, CHIP_ID, "write to ID ignored");

        // Burst write and read over STEP and PHASE
        for (int index = 0; index < count_12; index++)
            spi_buffer[index] = 16'(32'h9E37 * (index + 1));
        spi_transfer({1'b0, STEP_HI}, 12);
        burst_read(STEP_HI, 12);
        for (int index = 0; index < count_12; index++)
            if (spi_buffer[index] !== 16'(32'h9E37 * (index + 1)))
                fail($sformatf("burst: register 0x%02h reads %04h", STEP_HI + index, spi_buffer[index]));
        reg_write(TRIM, 16'h8001);
        expect_register(TRIM, 16'hFFFF, 16'h8001, "TRIM write");

        // Unlisted addresses
        reg_write(7'h7F, 16'hFFFF);
        expect_register(7'h7F, 16'hFFFF, 16'h0000, "unlisted 0x7F");
        expect_register(7'h1F, 16'hFFFF, 16'h0000, "unlisted 0x1F");
        expect_register(7'h2D, 16'hFFFF, 16'h0000, "unlisted 0x2D");

        // Partial frame is dropped
        spi_cs_n = 1'b0;
        #(spi_half);
        for (int index = top_7; index >= 0; index--)
            spi_shift(index == 0, sampled);
        for (int index = 0; index < count_10; index++)
            spi_shift(1'b1, sampled);
        #(spi_half);
        spi_cs_n = 1'b1;
        #(120.0);
        expect_register(CONTROL, 16'hFFFF, 16'h0000, "partial frame to CONTROL");

        // Counters run, clear and freeze
        reg_write(COUNTER_CTRL, 16'h0001);
        burst_read(7'h16, 2);
        first_cycles = spi_buffer[1];
        if (spi_buffer[0] !== 16'h0 || first_cycles < 16'd100 || first_cycles > 16'd2000)
            fail($sformatf("CYCLES after CLEAR reads %04h%04h", spi_buffer[0], spi_buffer[1]));
        reg_write(COUNTER_CTRL, 16'h0002);
        burst_read(7'h16, 2);
        value = spi_buffer[1];
        burst_read(7'h16, 2);
        if (spi_buffer[1] !== value)
            fail("CYCLES moves while FREEZE is set");
        reg_write(COUNTER_CTRL, 16'h0000);
        burst_read(7'h16, 2);
        if (spi_buffer[1] <= value)
            fail("CYCLES does not resume after FREEZE");

        // CYCLES against the SPI edge times
        reg_write(COUNTER_CTRL, 16'h0001);
        cleared = spi_frame_end_time;
        wait_us(3.0);
        burst_read(7'h16, 2);
        check_cycles({spi_buffer[0], spi_buffer[1]}, spi_command_end_time - cleared, "CYCLES running");
        wait_us(9.0);
        reg_write(COUNTER_CTRL, 16'h0002);
        frozen = spi_frame_end_time;
        wait_us(2.0);
        burst_read(7'h16, 2);
        check_cycles({spi_buffer[0], spi_buffer[1]}, frozen - cleared, "CYCLES frozen");
        reg_write(COUNTER_CTRL, 16'h0000);

        // Pins idle with the silence pattern
        wait (captured_count >= 300);
        check_silence(20, captured_count, "idle pins");
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------

    task automatic run_workload();
        logic [15:0] early_underruns;
        logic [31:0] cycles;
        logic [31:0] engine_busy;
        logic [31:0] resampler_busy;
        logic [31:0] busy;
        int          underruns;
        int          first;
        real         load;
        real         window_start;

        configure(1'b1);
        resume_groups(4'hF);
        wait_running(4'hF, 400.0, "workload start");
        check_ports_clean(4'hF, "workload start");
        reg_read(UNDERRUNS, early_underruns);

        first = captured_count;
        window_start = $realtime;
        reg_write(COUNTER_CTRL, 16'h0001);
        wait_us(200.0);
        reg_write(COUNTER_CTRL, 16'h0002);
        burst_read(UNDERRUNS, 7);
        cycles = {spi_buffer[1], spi_buffer[2]};
        engine_busy = {spi_buffer[3], spi_buffer[4]};
        resampler_busy = {spi_buffer[5], spi_buffer[6]};
        underruns = int'(early_underruns) + int'(spi_buffer[0]);
        busy = (engine_busy > resampler_busy) ? engine_busy : resampler_busy;
        load = (cycles == 0) ? 100.0 : 100.0 * real'(busy) / real'(cycles);
        note($sformatf("workload: CYCLES %0d, ENGINE_BUSY %0d, RESAMPLER_BUSY %0d", cycles, engine_busy, resampler_busy));
        $display("FIGURE load_window_start_ns %0.0f", window_start);
        $display("FIGURE load_window_end_ns %0.0f", $realtime);
        $display("FIGURE underruns %0d", underruns);
        $display("FIGURE load_pct %0.2f", load);
        if (cycles < 32'd25000)
            fail($sformatf("workload: CYCLES %0d over a 200 us window", cycles));
        if (engine_busy == 0 || resampler_busy == 0)
            fail("workload: a busy counter stays at zero");
        if (underruns > 0)
            fail($sformatf("workload: %0d output underruns", underruns));
        if (load > 75.0)
            fail($sformatf("workload: load %0.2f%% above 75%%", load));
        check_ports_clean(4'hF, "workload end");
        for (int channel = 0; channel < count_16; channel++)
            check_not_silent(channel, first, captured_count, "workload");
        reg_write(COUNTER_CTRL, 16'h0000);
    endtask

    // ------------------------------------------------------------------------
    // Run: identity
    // ------------------------------------------------------------------------

    task automatic run_identity();
        logic [15:0] status;
        int first;
        int reference_reset;

        configure(1'b1);

        // Datapath and output side released together, so that segments
        // start at word 0 and the core pattern phase is known at the start
        reg_write(SOFT_RESET, 16'((1 << DP_RST_BIT) | (1 << OUT_RST_BIT)));
        reg_write(SOFT_RESET, 16'h0000);
        wait_us(1.0);
        resume_ports(4'hF);
        first = captured_count;
        wait_running(4'h1, 400.0, "identity start");
        reg_read(GROUP_STATUS, status);
        if (status[5:4] !== 2'd0)
            fail($sformatf("identity: reference of group 0 is port %0d", status[5:4]));
        check_ports_clean(4'hF, "identity");
        wait_us(150.0);

        // Reference reset: port 1 takes over and the group keeps its alignment,
        // although port 3 lies more than half a frame from port 1
        reference_reset = captured_count;
        reg_write(SOFT_RESET, 16'h0001);
        wait_us(10.0);
        reg_read(GROUP_STATUS, status);
        if (!status[0] || status[5:4] !== 2'd1)
            fail($sformatf("identity: group 0 after its reference reset, GROUP_STATUS %04h", status));
        wait_us(240.0);
        check_ports_clean(4'hE, "identity end");
        check_identical(0, reference_reset, "identity");
        for (int index = reference_reset; index < captured_count; index++)
            if (captured[index][15:4] !== 12'h000 && captured[index][15:4] !== 12'hFFF) begin
                fail($sformatf("identity: ports 1 to 3 differ in period %0d: %04h", index, captured[index]));
                break;
            end
        check_channels(16'h000F, first, reference_reset, 1024, "identity", 1'b1);
        check_channels(16'hFFF0, first, captured_count, 4096, "identity through the reference reset", 1'b1);
        reg_write(SOFT_RESET, 16'h0000);
    endtask

    // ------------------------------------------------------------------------
    // Port reset with the read pointer in one half of its range
    // ------------------------------------------------------------------------

    task automatic port_reset(input int port, input int low, input int high, output int disturbed);
        logic [15:0] fill;
        int read_pointer;

        reg_read(FILL + 7'(port), fill);
        read_pointer = (4 * frames_sent[port] - int'(fill)) & 511;
        note($sformatf("port %0d reset: read pointer about %0d words, fill %0d", port, read_pointer, fill));
        if (read_pointer < low || read_pointer > high)
            fail($sformatf("port %0d reset: read pointer %0d outside %0d..%0d", port, read_pointer, low, high));

        disturbed = captured_count;
        reg_write(SOFT_RESET, 16'(1 << port));
        wait_us(8.0);
        reg_read(PORT_STATUS, fill);
        if (fill[port])
            fail($sformatf("port %0d reset: still live (PORT_STATUS %04h)", port, fill));
        expect_register(FILL + 7'(port), 16'hFFFF, 16'h0000, "fill during port reset");

        fork
            begin
                @(spi_frame_end);
                rebase_ports(4'(1 << port), spi_frame_end_time + 3.0 * core_period, 4);
            end
        join_none
        reg_write(SOFT_RESET, 16'h0000);
    endtask

    // ------------------------------------------------------------------------
    // Run: exact_256
    // ------------------------------------------------------------------------

    task automatic run_exact_256();
        int started;
        int port1_reset;
        int port2_reset;
        int datapath_reset;
        int released;

        configure(1'b1);
        wait_us(1.0);
        resume_groups(4'hF);
        started = captured_count;
        wait_running(4'hF, 400.0, "exact_256 start");
        check_ports_clean(4'hF, "exact_256 start");

        // Port 1 reset early, read pointer below 256 words
        wait (frames_sent[1] >= 50);
        port_reset(1, 16, 240, port1_reset);
        wait_running(4'hF, 400.0, "port 1 restart");

        // Port 2 reset late, read pointer above 256 words
        wait (frames_sent[2] >= 110);
        port_reset(2, 272, 500, port2_reset);
        wait_running(4'hF, 400.0, "port 2 restart");
        wait_us(150.0);

        // Datapath reset in mid-traffic, table kept
        datapath_reset = captured_count;
        reg_write(SOFT_RESET, 16'(1 << DP_RST_BIT));
        wait_us(20.0);
        released = captured_count;
        fork
            begin
                @(spi_frame_end);
                rebase_ports(4'b0001, spi_frame_end_time + 3.0 * core_period, 4);
                rebase_ports(4'b0010, spi_frame_end_time + 3.0 * core_period, 4);
                rebase_ports(4'b0100, spi_frame_end_time + 3.0 * core_period, 4);
                rebase_ports(4'b1000, spi_frame_end_time + 3.0 * core_period, 4);
            end
        join_none
        reg_write(SOFT_RESET, 16'h0000);
        expect_register(STATUS, 16'(1 << CLEAR_BUSY_BIT), 16'(1 << CLEAR_BUSY_BIT),
                        "history clear after the datapath reset");
        check_silence(datapath_reset + settle_periods(), released, "datapath reset");
        wait_running(4'hF, 400.0, "datapath restart");
        wait_us(150.0);
        check_ports_clean(4'hF, "exact_256 end");

        check_channels(16'h00F0, started, port1_reset, 1024, "port 1 before its reset");
        check_channels(16'h00F0, port1_reset, datapath_reset, 2048, "port 1 after its reset");
        check_channels(16'h0F00, started, port2_reset, 2048, "port 2 before its reset");
        check_channels(16'h0F00, port2_reset, datapath_reset, 1024, "port 2 after its reset");
        check_channels(16'hF00F, started, datapath_reset, 4096, "ports 0 and 3 through the port resets");
        check_channels(16'hFFFF, released, captured_count, 1024, "after the datapath reset");
    endtask

    // ------------------------------------------------------------------------
    // Run: exact_64
    // ------------------------------------------------------------------------

    task automatic run_exact_64();
        int started;
        int output_reset;
        int released;
        int restarted;
        logic [15:0] value;
        real rise;

        configure(1'b1);
        wait_us(1.0);
        resume_groups(4'hF);
        started = captured_count;
        wait_running(4'hD, 500.0, "exact_64 start");
        check_ports_clean(4'hF, "exact_64 start");
        wait_us(420.0);

        // Output reset in mid-traffic
        output_reset = captured_count;
        reg_write(SOFT_RESET, 16'(1 << OUT_RST_BIT));
        wait_us(40.0);
        reg_read(PORT_STATUS, value);
        if (value[3:0] !== 4'b0)
            fail($sformatf("output reset: ports still live (PORT_STATUS %04h)", value));
        released = captured_count;
        fork
            begin
                @(spi_frame_end);
                rebase_ports(4'b0011, spi_frame_end_time + 3.0 * core_period, 4);
                rebase_ports(4'b0100, spi_frame_end_time + 3.0 * core_period, 4);
                rebase_ports(4'b1000, spi_frame_end_time + 3.0 * core_period, 4);
            end
        join_none
        reg_write(SOFT_RESET, 16'h0000);
        check_silence(output_reset + settle_periods(), released, "output reset");
        wait_running(4'hD, 500.0, "output restart");
        wait_us(420.0);
        check_ports_clean(4'hF, "exact_64 end");

        check_channels(16'hFFFF, started, output_reset, 1024, "before the output reset");
        check_channels(16'hFFFF, released, captured_count, 1024, "after the output reset");

        // rst_n in mid-traffic, then a read in the first cycle after release
        restarted = captured_count;
        @(negedge core_clk);
        rst_n = 1'b0;
        #(10.0 * core_period);
        @(negedge core_clk);
        rst_n = 1'b1;
        rise = $realtime;
        @(posedge core_clk);
        @(posedge core_clk);
        #1.0;
        expect_register(STATUS, 16'h003F, 16'(1 << CLEAR_BUSY_BIT), "first read after rst_n");
        expect_register(ID, 16'hFFFF, CHIP_ID, "ID after rst_n");
        expect_register(CONTROL, 16'hFFFF, 16'h0000, "CONTROL after rst_n");
        expect_register(GROUP, 16'hFFFF, 16'h00E4, "GROUP after rst_n");
        expect_register(OVERRIDE, 16'hFFFF, 16'h0000, "OVERRIDE after rst_n");
        expect_register(PORT_STATUS, 16'hFFFF, 16'h0000, "PORT_STATUS after rst_n");
        reg_write(TABLE_ADDR, 16'(word_list[0]));
        burst_read(TABLE_DATA, 3);
        if ({spi_buffer[0], spi_buffer[1], spi_buffer[2]} !== 48'h0)
            fail("table word survives rst_n");
        wait_us(50.0);
        check_silence(restarted + 24 + int'(1000.0 * 10.0 / dsd_period), captured_count, "after rst_n");
        note($sformatf("rst_n released at %0.3f ns", rise));
    endtask

    // ------------------------------------------------------------------------
    // Run: tracker
    // ------------------------------------------------------------------------

    task automatic run_tracker();
        real         periods [4];
        int          modes [4];
        real         tolerance;
        real         truth;
        real         used;
        logic [15:0] fills [4];
        logic [15:0] value;
        logic [31:0] base [4];
        logic [31:0] want;
        logic [15:0] trims [5];

        trims = '{16'h0100, 16'h0001, 16'h7FFF, 16'h8000, 16'hAAAA};
        periods = '{81.380, 354.308, 88.577, 325.521};
        modes = '{256, 64, 256, 64};
        tolerance = 1.0 / 1024.0 + 1.0 / 4096.0;
        for (int setting = 0; setting < count_4; setting++) begin
            halt_ports(4'hF);
            reg_write(SOFT_RESET, 16'(1 << OUT_RST_BIT));
            params[PARAM_MODE] = modes[setting];
            reg_write(CONTROL, control_value(1'b0));
            dsd_period = periods[setting];
            wait_us(5.0);
            reg_write(SOFT_RESET, 16'h0000);
            reg_write(PORT_STATUS, 16'hFFF0);
            reg_write(CONTROL, control_value(1'b1));
            reg_write(COUNTER_CTRL, 16'h0001);
            reg_write(STATUS, 16'(1 << OUT_UNDERRUN_BIT));
            wait_us(1.0);
            resume_groups(4'hF);
            wait_running(4'hF, 500.0, $sformatf("tracker %0dx at %0.3f ns", modes[setting], dsd_period));
            wait_us(45.0);

            burst_read(FILL, 4);
            for (int port = 0; port < count_4; port++)
                fills[port] = spi_buffer[port];
            burst_read(STEP_USED_HI, 8);
            for (int group = 0; group < count_4; group++) begin
                truth = real'(modes[setting]) * dsd_period / (1024.0 * bclk_period[group]);
                used = real'({spi_buffer[2 * group], spi_buffer[2 * group + 1]}) / 4294967296.0;
                note($sformatf("tracker %0dx %0.3f ns group %0d: STEP_USED %0.7f, ratio %0.7f, error %0.2e, FILL %0d",
                               modes[setting], dsd_period, group, used, truth, used - truth, fills[group]));
                if (used - truth > tolerance || truth - used > tolerance)
                    fail($sformatf("tracker group %0d: step error %0.2e beyond %0.2e", group, used - truth, tolerance));
                if (fills[group] < 16'd40 || fills[group] > 16'd96)
                    fail($sformatf("tracker port %0d: FILL %0d outside 40..96 words", group, fills[group]));
            end
            check_ports_clean(4'hF, "tracker");
            expect_register(UNDERRUNS, 16'hFFFF, 16'h0000, "tracker underruns");
            reg_read(STATUS, value);
            if (value[OUT_UNDERRUN_BIT])
                fail("tracker: OUT_UNDERRUN set");
        end

        // TRIM steps with RUN = 0
        // Every port is then in reset, so the fill error clips at -64 words and
        // no window completes, and STEP_USED moves by exactly TRIM x 2^8.
        halt_ports(4'hF);
        reg_write(CONTROL, control_value(1'b0));
        wait_us(5.0);
        burst_read(STEP_USED_HI, 8);
        for (int group = 0; group < count_4; group++)
            base[group] = {spi_buffer[2 * group], spi_buffer[2 * group + 1]};
        foreach (trims[index]) begin
            reg_write(TRIM, trims[index]);
            burst_read(STEP_USED_HI, 8);
            for (int group = 0; group < count_4; group++) begin
                want = 32'(longint'(base[group]) + 256 * longint'($signed(trims[index])));
                if ({spi_buffer[2 * group], spi_buffer[2 * group + 1]} !== want)
                    fail($sformatf("tracker group %0d: STEP_USED %04h%04h with TRIM %04h, expected %08h",
                                   group, spi_buffer[2 * group], spi_buffer[2 * group + 1], trims[index], want));
            end
        end
        reg_write(TRIM, 16'h0000);
    endtask

    // ------------------------------------------------------------------------
    // Run: table
    // ------------------------------------------------------------------------

    task automatic run_table();
        logic [47:0] values [64];
        logic [47:0] inverted;
        int count;

        for (int port = 0; port < count_4; port++)
            bclk_enable[port] = 1'b0;
        count = params[PARAM_WORDS];
        expect_register(STATUS, 16'h0007, 16'h0000, "STATUS before the load");
        load_words(count);
        expect_register(STATUS, 16'h0007, 16'h0000, "STATUS after the load");
        check_words(count, "read-back");

        // Streaming read across word boundaries
        read_words(28, 4, values);
        for (int word = 0; word < count_4; word++)
            if (values[word] !== table_words[28 + word])
                fail($sformatf("streaming read: table word %0d reads %012h, expected %012h",
                               28 + word, values[word], table_words[28 + word]));
        read_words(700, 2, values);
        if (values[0] !== 48'h0 || values[1] !== 48'h0)
            fail("words never written do not read 0 after the clear");
        expect_register(TABLE_ADDR, 16'h03FF, 16'd702, "TABLE_ADDR after two reads");
        expect_register(STATUS, 16'h0004, 16'h0000, "TABLE_BUSY after a fetch");

        // Address 1023 wraps to 0
        inverted = ~table_words[0];
        spi_buffer[0] = 16'd1023;
        spi_buffer[1] = table_words[1023][47:32];
        spi_buffer[2] = table_words[1023][31:16];
        spi_buffer[3] = table_words[1023][15:0];
        spi_buffer[4] = inverted[47:32];
        spi_buffer[5] = inverted[31:16];
        spi_buffer[6] = inverted[15:0];
        spi_transfer({1'b0, TABLE_ADDR}, 7);
        expect_register(TABLE_ADDR, 16'h03FF, 16'd1, "TABLE_ADDR after the wrap");
        read_words(0, 1, values);
        if (values[0] !== inverted)
            fail($sformatf("wrap: word 0 reads %012h, expected %012h", values[0], inverted));
        spi_buffer[0] = 16'd0;
        spi_buffer[1] = table_words[0][47:32];
        spi_buffer[2] = table_words[0][31:16];
        spi_buffer[3] = table_words[0][15:0];
        spi_transfer({1'b0, TABLE_ADDR}, 4);

        // Refused while RUN = 1
        reg_write(CONTROL, control_value(1'b1));
        spi_buffer[0] = 16'd5;
        spi_buffer[1] = 16'h1234;
        spi_buffer[2] = 16'h5678;
        spi_buffer[3] = 16'h9ABC;
        spi_transfer({1'b0, TABLE_ADDR}, 4);
        expect_register(STATUS, 16'h0001, 16'h0001, "TABLE_REFUSED after a write while running");
        expect_register(TABLE_ADDR, 16'h03FF, 16'd6, "TABLE_ADDR after a refused write");
        reg_write(STATUS, 16'h0001);
        expect_register(STATUS, 16'h0001, 16'h0000, "TABLE_REFUSED cleared");
        read_words(5, 1, values);
        if (values[0] !== 48'h0)
            fail($sformatf("fetch while running returns %012h", values[0]));
        expect_register(STATUS, 16'h0001, 16'h0001, "TABLE_REFUSED after a fetch while running");
        reg_write(CONTROL, control_value(1'b0));
        reg_write(STATUS, 16'h0001);
        read_words(5, 1, values);
        if (values[0] !== table_words[5])
            fail($sformatf("word 5 changed by a refused write: %012h", values[0]));

        // Refused during a datapath reset, table kept
        reg_write(SOFT_RESET, 16'(1 << DP_RST_BIT));
        spi_buffer[0] = 16'd7;
        spi_buffer[1] = 16'hFFFF;
        spi_buffer[2] = 16'hFFFF;
        spi_buffer[3] = 16'hFFFF;
        spi_transfer({1'b0, TABLE_ADDR}, 4);
        expect_register(STATUS, 16'h0001, 16'h0001, "TABLE_REFUSED after a write in datapath reset");
        read_words(7, 1, values);
        if (values[0] !== 48'h0)
            fail($sformatf("fetch in datapath reset returns %012h", values[0]));
        reg_write(SOFT_RESET, 16'h0000);
        expect_register(STATUS, 16'h0002, 16'h0002, "CLEAR_BUSY in the first read after the datapath reset");
        reg_write(STATUS, 16'h0001);
        check_words(32, "read-back after the datapath reset");
        expect_register(STATUS, 16'h0001, 16'h0000, "no refusal after the datapath reset");
    endtask

    // ------------------------------------------------------------------------
    // Run: faults
    // ------------------------------------------------------------------------

    task automatic run_faults();
        int started;
        int fast;
        int stopped;
        int restarted;
        logic [15:0] value;
        logic [15:0] instabilities;
        real deadline;

        configure(1'b1);
        wait_us(1.0);
        resume_groups(4'hF);
        started = captured_count;
        wait_running(4'hF, 500.0, "faults start");
        reg_read(UNDERRUNS, value);
        if (value !== 16'h0)
            fail($sformatf("faults: %0d underruns at 12.288 MHz", value));

        // Overflow on ports 0 and 1, underflow on port 2
        deadline = $realtime + 600000.0;
        forever begin
            reg_read(PORT_STATUS, value);
            if (value[4] && value[5] && value[10])
                break;
            if ($realtime > deadline) begin
                fail($sformatf("faults: PORT_STATUS %04h (overflow 0 and 1, underflow 2 expected)", value));
                break;
            end
            wait_us(20.0);
        end

        // Lost BCLK on ports 1 and 2
        bclk_enable[1] = 1'b0;
        bclk_enable[2] = 1'b0;
        deadline = $realtime + 300000.0;
        forever begin
            reg_read(PORT_STATUS, value);
            if (value[13] && value[14])
                break;
            if ($realtime > deadline) begin
                fail($sformatf("faults: PORT_STATUS %04h (loss of ports 1 and 2 expected)", value));
                break;
            end
            wait_us(20.0);
        end
        note($sformatf("faults: PORT_STATUS %04h", value));
        if (value[1] || value[2])
            fail("faults: port 1 or 2 still live with its BCLK stopped");
        if (value[7] || value[6] || value[11] || value[9] || value[8] || value[12] || value[15])
            fail($sformatf("faults: unexpected overflow, underflow or loss flags (PORT_STATUS %04h)", value));
        reg_write(PORT_STATUS, 16'h6000);
        reg_read(PORT_STATUS, value);
        if (value[13] || value[14])
            fail("faults: LOST not cleared by a write of 1");

        // Overload on port 3
        reg_read(INSTABILITIES, instabilities);
        reg_read(STATUS, value);
        note($sformatf("faults: INSTABILITIES %0d, STATUS %04h", instabilities, value));
        if (instabilities == 16'h0 || !value[INSTABILITY_BIT])
            fail("faults: no instability reset under full-scale input");
        reg_write(STATUS, 16'(1 << INSTABILITY_BIT));

        // Output underrun with a DSD clock faster than the engines
        fast = captured_count;
        dsd_period = 50.0;
        wait_us(50.0);
        dsd_period = real'(params[PARAM_DSD_PS]) / 1000.0;
        reg_read(UNDERRUNS, value);
        note($sformatf("faults: %0d underruns at 20 MHz", value));
        if (value == 16'h0)
            fail("faults: no underrun counted at 20 MHz");
        expect_register(STATUS, 16'(1 << OUT_UNDERRUN_BIT), 16'(1 << OUT_UNDERRUN_BIT), "OUT_UNDERRUN");
        reg_write(STATUS, 16'(1 << OUT_UNDERRUN_BIT));
        expect_register(STATUS, 16'(1 << OUT_UNDERRUN_BIT), 16'h0000, "OUT_UNDERRUN cleared");

        // DSD clock lost: every port is held in reset
        stopped = captured_count;
        dsd_enable = 1'b0;
        wait_us(280.0);
        expect_register(STATUS, 16'(1 << OUT_STOPPED_BIT), 16'(1 << OUT_STOPPED_BIT), "OUT_STOPPED");
        burst_read(FILL, 4);
        if (spi_buffer[0] !== 16'h0 || spi_buffer[1] !== 16'h0 || spi_buffer[3] !== 16'h0)
            fail($sformatf("faults: FILL %0d %0d %0d %0d with the output stopped",
                           spi_buffer[0], spi_buffer[1], spi_buffer[2], spi_buffer[3]));
        expect_register(PORT_STATUS, 16'h000F, 16'h0000, "ports with the output stopped");
        halt_ports(4'hF);
        wait_us(15.0);
        dsd_enable = 1'b1;
        restarted = captured_count;
        deadline = $realtime + 200000.0;
        forever begin
            reg_read(STATUS, value);
            if (!value[OUT_STOPPED_BIT])
                break;
            if ($realtime > deadline) begin
                fail("faults: OUT_STOPPED stays set with the DSD clock back");
                break;
            end
            wait_us(5.0);
        end
        resume_groups(4'b1000);
        wait_running(4'b1000, 400.0, "restart after the output stop");
        wait_us(120.0);

        check_channels(16'hF000, started, fast, 2048, "overload");
        check_channels(16'hF000, restarted, captured_count, 1024, "overload after the output stop");
    endtask

    // ------------------------------------------------------------------------
    // Run: review
    // ------------------------------------------------------------------------

    task automatic read_trim_state(output real fill, output real step);
        fill = 0.0;
        step = 0.0;
        for (int sample = 0; sample < count_6; sample++) begin
            burst_read(FILL + 7'd2, 1);
            fill += real'(spi_buffer[0]) / 6.0;
            burst_read(STEP_USED_HI + 7'd4, 2);
            step += real'({spi_buffer[0], spi_buffer[1]}) / 65536.0 / 6.0;
            if (spi_buffer[0] == 16'h0 && spi_buffer[1] == 16'h0)
                fail("review: STEP_USED of group 2 is zero");
            wait_us(15.0);
        end
    endtask

    task automatic run_review();
        int started;
        int reference_reset;
        int stopped;
        int released;
        logic [15:0] value;
        real fill_start;
        real fill_end;
        real step_start;
        real step_end;
        real truth;
        real trim;
        real deadline;
        logic [15:0] fill;
        logic [15:0] held [3];
        int read_pointer;

        configure(1'b1);
        wait_us(1.0);
        resume_groups(4'hF);
        started = captured_count;
        wait_running(4'b1001, 400.0, "review start");
        wait_us(120.0);
        reg_read(GROUP_STATUS, value);
        if (value[5:4] !== 2'd0)
            fail($sformatf("review: reference of group 0 is port %0d", value[5:4]));

        // Reference reset: port 1 carries on and becomes the reference
        reference_reset = captured_count;
        reg_write(SOFT_RESET, 16'h0001);
        wait_us(10.0);
        reg_read(GROUP_STATUS, value);
        if (!value[0] || value[5:4] !== 2'd1)
            fail($sformatf("review: group 0 after its reference reset, GROUP_STATUS %04h", value));
        expect_register(PORT_STATUS, 16'h0003, 16'h0002, "live ports during the reference reset");
        reg_write(SOFT_RESET, 16'h0000);
        wait_us(40.0);
        expect_register(PORT_STATUS, 16'h0003, 16'h0003, "port 0 rejoins after its reset");

        // Reference loss
        bclk_enable[0] = 1'b0;
        wait_us(90.0);
        reg_read(PORT_STATUS, value);
        if (!value[12] || value[0] || !value[1])
            fail($sformatf("review: PORT_STATUS %04h after the reference BCLK stopped", value));
        reg_read(GROUP_STATUS, value);
        if (!value[0] || value[5:4] !== 2'd1)
            fail($sformatf("review: group 0 after its reference was lost, GROUP_STATUS %04h", value));
        bclk_enable[0] = 1'b1;

        // TRIM against the fill loop on group 2
        wait_running(4'b0100, 500.0, "review tracker group");
        trim = real'($signed(params[PARAM_TRIM][15:0])) / 256.0;
        truth = 65536.0 * real'(params[PARAM_MODE]) * dsd_period / (1024.0 * bclk_period[2]);
        read_trim_state(fill_start, step_start);
        wait_us(700.0);
        read_trim_state(fill_end, step_end);
        note($sformatf("review: group 2 FILL %0.2f -> %0.2f words, STEP_USED - ratio %0.2f -> %0.2f (2^-16), TRIM %0.2f",
                       fill_start, fill_end, step_start - truth, step_end - truth, trim));
        if (step_start - truth < trim - 12.0 || step_start - truth > trim + 12.0)
            fail("review: TRIM not applied to STEP_USED");
        if (fill_end > fill_start - 1.5)
            fail("review: fill does not fall under a positive TRIM");
        if (step_end > step_start - 1.0)
            fail("review: STEP_USED does not move against the falling fill");
        if (fill_end < 32.0)
            fail("review: fill of port 2 not bounded");
        reg_read(PORT_STATUS, value);
        if (value[6] || value[10] || value[14])
            fail($sformatf("review: port 2 flags in PORT_STATUS %04h", value));

        // RUN = 0 holds every buffer in reset
        stopped = captured_count;
        reg_write(CONTROL, control_value(1'b0));
        wait_us(30.0);
        burst_read(FILL, 4);
        if (spi_buffer[0] !== 16'h0 || spi_buffer[1] !== 16'h0 || spi_buffer[2] !== 16'h0 || spi_buffer[3] !== 16'h0)
            fail($sformatf("review: FILL %0d %0d %0d %0d while RUN = 0",
                           spi_buffer[0], spi_buffer[1], spi_buffer[2], spi_buffer[3]));
        expect_register(PORT_STATUS, 16'h000F, 16'h0000, "live ports while RUN = 0");
        expect_register(GROUP_STATUS, 16'h000F, 16'h0000, "running groups while RUN = 0");
        released = captured_count;
        fork
            begin
                @(spi_frame_end);
                rebase_ports(4'b0011, spi_frame_end_time + 3.0 * core_period, 4);
                rebase_ports(4'b0100, spi_frame_end_time + 3.0 * core_period, 4);
                rebase_ports(4'b1000, spi_frame_end_time + 3.0 * core_period, 4);
            end
        join_none
        reg_write(CONTROL, control_value(1'b1));
        wait_running(4'b1001, 400.0, "review restart");
        wait_us(130.0);

        check_channels(16'h000F, started, reference_reset, 1024, "reference before its reset");
        check_channels(16'h00F0, started, stopped, 8192, "port 1 through the reference reset and loss");
        check_channels(16'hF000, started, stopped, 8192, "port 3 beside the reference loss");
        check_channels(16'hF0FF, released, captured_count, 1024, "after RUN restart");

        // Loss of port 3 with its read pointer in the upper half of its range
        deadline = $realtime + 400000.0;
        forever begin
            reg_read(FILL + 7'd3, fill);
            read_pointer = (4 * frames_sent[3] - int'(fill)) & 511;
            if (read_pointer >= 256 && read_pointer <= 400)
                break;
            if ($realtime > deadline) begin
                fail($sformatf("review: port 3 read pointer %0d never reached 256..400 words", read_pointer));
                break;
            end
            wait_us(5.0);
        end
        bclk_enable[3] = 1'b0;
        wait_us(80.0);
        reg_read(PORT_STATUS, value);
        if (!value[15] || value[3])
            fail($sformatf("review: PORT_STATUS %04h after the BCLK of port 3 stopped", value));

        // A port that is not live holds its frames below 32 frames
        for (int sample = 0; sample < count_3; sample++) begin
            reg_read(FILL + 7'd3, held[sample]);
            wait_us(3.0 + 4.0 * sample);
        end
        note($sformatf("review: port 3 read pointer %0d words at the stop, FILL %0d -> %0d after the loss",
                       read_pointer, fill, held[0]));
        if (held[0] > fill || held[1] !== held[0] || held[2] !== held[0])
            fail($sformatf("review: FILL of lost port 3 reads %0d %0d %0d, from %0d before the stop",
                           held[0], held[1], held[2], fill));
        bclk_enable[3] = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Run: deskew
    // ------------------------------------------------------------------------

    // Output c is compared with output c % slots from the period in which
    // the model stream of output 0 starts: output s of the reference port
    // with four slots, output 0 with one.
    task automatic compare_slots(input int first, input int last, input int slots, input string what);
        int start;
        int compared [16];
        int mismatches;

        check_stream(0, first, last, 1024, what, start);
        mismatches = 0;
        for (int channel = 0; channel < count_16; channel++) begin
            compared[channel] = 0;
            for (int index = (start < 0) ? last : start; index < last; index++) begin
                if (captured[index][channel] !== captured[index][channel % slots]) begin
                    if (mismatches == 0)
                        fail($sformatf("%s: output %0d differs from output %0d in period %0d (%04h)",
                                       what, channel, channel % slots, index, captured[index]));
                    mismatches++;
                end
                compared[channel]++;
            end
        end
        for (int channel = 0; channel < count_16; channel++) begin
            note($sformatf("%s: output %0d, %0d DSD bits compared from period %0d", what, channel,
                           compared[channel], start));
            if (compared[channel] == 0)
                fail($sformatf("%s: no DSD bits compared on output %0d", what, channel));
        end
        if (mismatches > 0)
            fail($sformatf("%s: %0d mismatching bits", what, mismatches));
    endtask

    // Ports 1 to 3 leave group 0, each for its own group, which cannot start
    // in tracker mode, and return before the segment ends. Each goes alone,
    // because ports 1 and 2 lie 126 BCLK periods apart. DSD_CLK is stopped
    // after the leave, so that the segment waits and no word is in progress
    // at the return. A return inside a running word would give the two
    // channels of a pair different loop states.
    task automatic sweep_leave_return();
        int resumed [448];
        int steps;
        int edges;
        int compared;
        int mismatches;
        int window_end;
        logic [15:0] odd_even;
        logic [15:0] value;

        // Restart with both slots of a pair on one input. The ports send no
        // frame across the restart, because a part frame would become frame 0
        // with different data in the two slots. A step of three segments
        // lasts two input frames, so group 0 takes 2/3 of a frame a segment,
        // and every centre word is loaded for the phases that this gives.
        halt_ports(4'hF);
        reg_write(CONTROL, control_value(1'b0));
        spi_buffer[0] = 16'hAAAA;
        spi_buffer[1] = 16'hAAAB;
        spi_transfer({1'b0, STEP_HI}, 2);
        for (int word = 0; word < count_64; word++)
            word_list[word] = 12'(960 + word);
        load_words(count_64);
        reg_read(STATUS, value);
        if (value[TABLE_REFUSED_BIT])
            fail("sweep: table load refused while RUN = 0");
        slot_mirror = 1'b1;
        reg_write(CONTROL, control_value(1'b1));
        wait_us(1.0);
        resume_ports(4'hF);
        wait_running(4'h1, 400.0, "sweep start");
        expect_group_status(4'hF, 4'b0001, 0, 0, "sweep start");

        // The leave steps by one core cycle over thirteen cycles, and one
        // extra DSD_CLK edge then moves the segments by one word, so 32 blocks
        // place the leave on every cycle of a 388.3-cycle segment. It takes
        // effect about 50 cycles before DSD_CLK stops, so the segment after a
        // leave in the walk is still open at the return. Each step holds three
        // segments: the round after a leave serves the moved pairs as idle,
        // and the value at the next leave comes from the round after that.
        steps = 0;
        for (int block = 0; block < count_32; block++)
            for (int delay = 0; delay < count_13; delay++) begin
                edges = count_96;
                if (delay == count_12)
                    edges++;
                @(posedge core_clk);
                #(core_period / 4.0);
                resumed[steps] = captured_count;
                steps++;
                dsd_enable = 1'b1;
                fork
                    begin
                        #(5614.0 + real'(delay) * core_period);
                        reg_write(GROUP, 16'h00E4);
                    end
                    begin
                        repeat (edges) @(posedge dsd_clk);
                        dsd_enable = 1'b0;
                    end
                join
                wait_us(0.17);
                reg_write(GROUP, 16'h0000);
            end
        @(posedge core_clk);
        resumed[steps] = captured_count;
        dsd_enable = 1'b1;
        wait_us(20.0);
        expect_group_status(4'hF, 4'b0001, 0, 0, "sweep end");
        check_ports_clean(4'hF, "sweep end");

        // The first 20 periods after each restart carry words from before the
        // stop, among them the word in progress at the leave
        compared = 0;
        mismatches = 0;
        for (int step = 0; step <= steps; step++) begin
            window_end = captured_count;
            if (step < steps)
                window_end = resumed[step + 1];
            for (int index = resumed[step] + 20; index < window_end; index++) begin
                odd_even = (captured[index] ^ (captured[index] >> 1)) & 16'h5555;
                if (odd_even != 16'h0000) begin
                    if (mismatches == 0)
                        fail($sformatf("sweep: the two channels of a pair differ in period %0d (%04h), step %0d",
                                       index, captured[index], step));
                    mismatches++;
                end
                compared++;
            end
        end
        note($sformatf("sweep: %0d steps, %0d periods compared on every pair, %0d mismatching", steps,
                       compared, mismatches));
        if (compared < 40 * steps)
            fail($sformatf("sweep: only %0d periods compared", compared));
        for (int channel = 0; channel < count_16; channel++)
            check_not_silent(channel, resumed[steps] + 20, captured_count, "sweep end");
    endtask

    task automatic run_deskew();
        logic [15:0] status;
        int first;

        configure(1'b1);
        reg_write(SOFT_RESET, 16'((1 << DP_RST_BIT) | (1 << OUT_RST_BIT)));
        reg_write(SOFT_RESET, 16'h0000);
        wait_us(1.0);
        resume_ports(4'hF);
        first = captured_count;
        wait_running(4'h1, 600.0, "deskew start");
        reg_read(GROUP_STATUS, status);
        if (status[5:4] !== 2'd0)
            fail($sformatf("deskew: reference of group 0 is port %0d", status[5:4]));
        check_ports_clean(4'hF, "deskew start");
        wait_us(390.0);
        check_ports_clean(4'hF, "deskew end");

        compare_slots(first, captured_count, count_4, "deskew");
        check_channels(16'hFFFF, first, captured_count, 2048, "deskew", 1'b1);

        sweep_leave_return();
    endtask

    // ------------------------------------------------------------------------
    // Run: deskew_same
    // ------------------------------------------------------------------------

    task automatic run_deskew_same();
        logic [15:0] status;
        int first;

        configure(1'b1);
        reg_write(SOFT_RESET, 16'((1 << DP_RST_BIT) | (1 << OUT_RST_BIT)));
        reg_write(SOFT_RESET, 16'h0000);
        wait_us(1.0);
        resume_ports(4'hF);
        first = captured_count;
        wait_running(4'h1, 600.0, "deskew_same start");
        reg_read(GROUP_STATUS, status);
        if (status[5:4] !== 2'd0)
            fail($sformatf("deskew_same: reference of group 0 is port %0d", status[5:4]));
        check_ports_clean(4'hF, "deskew_same start");
        wait_us(390.0);
        check_ports_clean(4'hF, "deskew_same end");

        compare_slots(first, captured_count, count_1, "deskew_same");
        check_channels(16'h0001, first, captured_count, 2048, "deskew_same", 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Run: regroup
    // ------------------------------------------------------------------------

    task automatic expect_group_status(input logic [3:0] mask, input logic [3:0] running,
                                       input int group, input int port, input string what);
        logic [15:0] status;

        reg_read(GROUP_STATUS, status);
        if ((status[3:0] & mask) !== (running & mask) || status[4 + 2 * group +: 2] !== 2'(port))
            fail($sformatf("%s: GROUP_STATUS %04h, groups %b of %b running and port %0d as reference of group %0d expected",
                           what, status, running, mask, port, group));
    endtask

    task automatic wait_port_status(input int bit_index, input real limit_us, input string what);
        logic [15:0] value;
        real deadline;

        deadline = $realtime + limit_us * 1000.0;
        forever begin
            reg_read(PORT_STATUS, value);
            if (value[bit_index])
                return;
            if ($realtime > deadline) begin
                fail($sformatf("%s: PORT_STATUS bit %0d not set after %0.0f us (%04h)",
                               what, bit_index, limit_us, value));
                return;
            end
            wait_us(5.0);
        end
    endtask

    task automatic run_regroup();
        int first;
        int port1_out;
        int port3_out;
        int port3_back;
        int port0_out;
        int port0_back;
        int lag;
        logic [15:0] value;
        logic [15:0] fill_before;
        logic [15:0] fill_after;

        configure(1'b1);
        reg_write(SOFT_RESET, 16'((1 << DP_RST_BIT) | (1 << OUT_RST_BIT)));
        reg_write(SOFT_RESET, 16'h0000);
        wait_us(1.0);
        resume_ports(4'hF);
        first = captured_count;
        wait_running(4'h1, 400.0, "regroup start");
        expect_group_status(4'hF, 4'b0001, 0, 0, "regroup start");
        check_ports_clean(4'hF, "regroup start");

        // Port 1 leaves for group 1, which is in tracker mode and cannot start
        // before its first window, and is reset and admitted there
        wait (frames_sent[0] >= 28);
        port1_out = captured_count;
        reg_write(GROUP, 16'h0004);
        reg_write(SOFT_RESET, 16'h0002);
        wait (frames_sent[0] >= 39);
        reg_write(SOFT_RESET, 16'h0000);
        wait_port_status(1, 60.0, "port 1 admitted in group 1");
        expect_group_status(4'hF, 4'b0001, 1, 1, "port 1 in group 1");

        // Group 1 counts its frames from 0, so port 1's offset lies about as
        // many frames ahead of group 0 as group 0 had taken at the admission
        lag = frames_sent[0] - 2;
        note($sformatf("regroup: port 1 admitted in group 1, about %0d frames from group 0", lag));
        if (lag < 24 || lag > 56)
            fail($sformatf("regroup: port 1 admitted %0d frames from group 0, 24..56 needed", lag));
        wait_us(10.0);

        // Port 1 joins group 0 on its old offset and is not paired again, so
        // its frames stay missing and its buffer is not read
        reg_write(PORT_STATUS, 16'hFFF0);
        reg_write(GROUP, 16'h0000);
        wait_us(25.0);
        reg_read(PORT_STATUS, value);
        reg_read(FILL + 7'd1, fill_before);
        if (!value[9])
            fail($sformatf("regroup: PORT_STATUS %04h after port 1 joined group 0 (underflow of port 1 expected)",
                           value));
        reg_write(PORT_STATUS, 16'hFFF0);
        wait_us(25.0);
        reg_read(PORT_STATUS, value);
        reg_read(FILL + 7'd1, fill_after);
        note($sformatf("regroup: port 1 in group 0, PORT_STATUS %04h, FILL %0d -> %0d", value, fill_before, fill_after));
        if (!value[9] || value[5] || !value[1])
            fail($sformatf("regroup: PORT_STATUS %04h 25 us later (live and underflow of port 1 expected)", value));
        if (fill_after < fill_before + 16'd12)
            fail($sformatf("regroup: port 1 FILL %0d -> %0d, not growing while its frames are missing",
                           fill_before, fill_after));

        // A port reset pairs port 1 against the reference of group 0
        reg_write(SOFT_RESET, 16'h0002);
        wait_us(8.0);
        reg_write(SOFT_RESET, 16'h0000);
        wait_port_status(1, 60.0, "port 1 admitted in group 0");
        reg_write(PORT_STATUS, 16'hFFF0);
        wait_us(20.0);
        check_ports_clean(4'hF, "port 1 paired in group 0");

        // Port 3 leaves for group 3, which starts afresh
        port3_out = captured_count;
        reg_write(GROUP, 16'h00C0);
        wait_running(4'b1001, 200.0, "port 3 in group 3");
        expect_group_status(4'hF, 4'b1001, 3, 3, "port 3 in group 3");
        expect_group_status(4'hF, 4'b1001, 0, 0, "port 3 in group 3");
        wait_us(100.0);

        // Port 3 returns to group 0 on its own offset
        port3_back = captured_count;
        reg_write(GROUP, 16'h0000);
        wait_us(20.0);
        expect_group_status(4'hF, 4'b0001, 0, 0, "port 3 back in group 0");
        check_ports_clean(4'hF, "port 3 back in group 0");

        // The reference leaves for group 2 and port 1 takes over group 0
        port0_out = captured_count;
        reg_write(GROUP, 16'h0002);
        wait_us(5.0);
        expect_group_status(4'b0001, 4'b0001, 0, 1, "port 0 in group 2");
        wait_running(4'b0101, 200.0, "port 0 in group 2");
        expect_group_status(4'hF, 4'b0101, 2, 0, "port 0 in group 2");
        wait_us(100.0);

        // Port 0 returns as the lowest member and the others are paired
        // again against it
        port0_back = captured_count;
        reg_write(GROUP, 16'h0000);
        wait_us(20.0);
        expect_group_status(4'hF, 4'b0001, 0, 0, "port 0 back in group 0");
        wait_us(20.0);
        check_ports_clean(4'hF, "regroup end");

        check_channels(16'h0F00, first, captured_count, 6144, "port 2 through every GROUP write", 1'b1);
        check_channels(16'h000F, first, port0_out, 4096, "port 0 until it leaves", 1'b1);
        check_channels(16'hF000, first, port3_out, 2048, "port 3 until it leaves", 1'b1);
        check_channels(16'h00F0, first, port1_out, 512, "port 1 until it leaves", 1'b1);
        check_channels(16'hC000, port3_out, port3_back, 512, "port 3 in group 3", 1'b1);
        check_channels(16'h000C, port0_out, port0_back, 512, "port 0 in group 2", 1'b1);
        for (int channel = 0; channel < count_16; channel++)
            check_not_silent(channel, port0_back, captured_count, "regroup end");
    endtask

    // ------------------------------------------------------------------------
    // Runs: overflow, overflow_groups, overflow_return
    // ------------------------------------------------------------------------

    task automatic wait_frames(input int port, input int count);
        int target;

        target = frames_sent[port] + count;
        wait (frames_sent[port] >= target);
    endtask

    // DSD_CLK stops for the given time, below the loss limit of the
    // Interface, section 4.3
    task automatic pause_output(input real nanoseconds, input string what);
        real restart;
        logic [15:0] value;

        restart = $realtime + nanoseconds;
        dsd_enable = 1'b0;
        #(nanoseconds - 4000.0);
        reg_read(STATUS, value);
        if (value[OUT_STOPPED_BIT])
            fail($sformatf("%s: OUT_STOPPED set in a stall of %0.1f us", what, nanoseconds / 1000.0));
        #(restart - $realtime);
        dsd_enable = 1'b1;
    endtask

    // DSD_CLK stops at a frame start of the port for the given number of its
    // BCLK periods. The frames that a port can drop meanwhile, and five after
    // the restart, carry zeros on every port. A member that gives zeros for a
    // frame that it dropped, or skips one that its reference dropped, then
    // reads what its reference reads (Interface, section 9.1).
    task automatic stall_output(input int port, input int periods, input string what);
        int frame;

        frame = current_frame(port) + 3;
        for (int quiet = frame - 1; quiet <= frame + periods / 128 + 5; quiet++)
            if (quiet < MAX_FRAMES)
                quiet_frame[quiet] = 1'b1;
        #(bclk_origin[port] + real'(frame) * 128.0 * bclk_period[port] - $realtime);
        pause_output(real'(periods) * bclk_period[port], what);
        wait_frames(port, 6);
    endtask

    // Every port of the mask dropped frames in the stall, and the flags are
    // cleared for the next one
    task automatic check_overflow(input logic [3:0] ports, input string what);
        logic [15:0] value;

        reg_read(PORT_STATUS, value);
        burst_read(FILL, 4);
        note($sformatf("%s: PORT_STATUS %04h, FILL %0d %0d %0d %0d", what, value,
                       spi_buffer[0], spi_buffer[1], spi_buffer[2], spi_buffer[3]));
        if ((value[3:0] & ports) !== ports || (value[7:4] & ports) !== ports || value[15:8] !== 8'h00)
            fail($sformatf("%s: PORT_STATUS %04h (live and overflow of ports %b, no underflow or loss expected)",
                           what, value, ports));
        reg_write(PORT_STATUS, 16'h00F0);
    endtask

    // Every channel of the set carries one DSD stream
    task automatic check_same_streams(input logic [15:0] channels, input int first, input int last,
                                      input string what);
        int mismatches;
        logic [15:0] value;

        mismatches = 0;
        for (int index = first; index < last; index++) begin
            value = captured[index] & channels;
            if (value !== 16'h0000 && value !== channels) begin
                if (mismatches == 0)
                    fail($sformatf("%s: outputs %04h differ in period %0d (%04h)", what, channels, index,
                                   captured[index]));
                mismatches++;
            end
        end
        note($sformatf("%s: outputs %04h compared in periods %0d..%0d, %0d mismatching", what, channels,
                       first, last - 1, mismatches));
        if (mismatches > 0)
            fail($sformatf("%s: %0d periods with differing outputs", what, mismatches));
    endtask

    // A first stall overflows every buffer, and each later one pairs the
    // members again once the group has read the frames written after the
    // stall before. The stall end moves across the frame of the reference.
    task automatic overflow_episodes(input logic [3:0] ports, input int reference, input int phase,
                                     input int phase_step, input int episodes, input int stall_frames,
                                     input string what);
        wait_frames(reference, 4);
        stall_output(reference, 28 * 128 + phase, $sformatf("%s stall 1", what));
        check_overflow(ports, $sformatf("%s stall 1", what));
        for (int episode = 0; episode < episodes; episode++) begin
            phase = (phase + phase_step) % 128;
            wait_frames(reference, 60);
            note($sformatf("%s: stall %0d ends %0d BCLK periods into a frame of port %0d, from period %0d",
                           what, episode + 2, phase, reference, captured_count));
            stall_output(reference, stall_frames * 128 + phase, $sformatf("%s stall %0d", what, episode + 2));
            check_overflow(ports, $sformatf("%s stall %0d", what, episode + 2));
        end
        wait_frames(reference, 100);
    endtask

    task automatic run_overflow();
        int first;

        configure(1'b1);
        first = captured_count;
        resume_ports(4'hF);

        // Buffers fill while DSD_CLK stops before the start
        wait_frames(0, 3);
        pause_output(38.0 * 128.0 * bclk_period[0], "overflow start");
        wait_running(4'h1, 100.0, "overflow start");
        expect_group_status(4'hF, 4'b0001, 0, 0, "overflow start");
        check_ports_clean(4'hF, "overflow start");

        overflow_episodes(4'hF, 0, 40, 88, 4, 7, "overflow");
        expect_group_status(4'hF, 4'b0001, 0, 0, "overflow end");
        check_ports_clean(4'hF, "overflow end");

        check_same_streams(16'hFFFF, first, captured_count, "overflow");
        check_not_silent(0, captured_count - 4096, captured_count, "overflow");
    endtask

    task automatic run_overflow_groups();
        int first;

        configure(1'b1);
        first = captured_count;

        // Group 1 starts about 30 frames after group 0
        resume_ports(4'b1001);
        wait_running(4'b0001, 200.0, "group 0 start");
        wait_frames(0, 30);
        resume_ports(4'b0110);
        wait_frames(1, 3);
        pause_output(38.0 * 128.0 * bclk_period[1], "group 1 start");
        wait_running(4'b0011, 100.0, "group 1 start");
        expect_group_status(4'hF, 4'b0011, 0, 0, "overflow_groups start");
        expect_group_status(4'hF, 4'b0011, 1, 1, "overflow_groups start");
        check_ports_clean(4'hF, "overflow_groups start");

        overflow_episodes(4'hF, 1, 24, 120, 4, 7, "overflow_groups");
        expect_group_status(4'hF, 4'b0011, 0, 0, "overflow_groups end");
        expect_group_status(4'hF, 4'b0011, 1, 1, "overflow_groups end");
        check_ports_clean(4'hF, "overflow_groups end");

        check_same_streams(16'hF00F, first, captured_count, "group 0");
        check_same_streams(16'h0FF0, first, captured_count, "group 1");
        check_not_silent(0, captured_count - 4096, captured_count, "group 0");
        check_not_silent(4, captured_count - 4096, captured_count, "group 1");
    endtask

    // GROUP write whose last SCLK rising edge comes the given time after the
    // BCLK edge that ends period 126 of a frame of the port, where the frame
    // reaches the core (Interface, sections 3.2 and 5.1)
    task automatic group_write_at(input int port, input real delay, input logic [15:0] value);
        int  frame;
        real edge_time;

        frame = current_frame(port) + 2;
        edge_time = bclk_origin[port] + (real'(frame) * 128.0 + 127.0) * bclk_period[port];
        #(edge_time + delay - 48.0 * spi_half - $realtime);
        reg_write(GROUP, value);
    endtask

    // Port 0 runs alone in group 1 and port 1 in group 0, on one BCLK phase.
    // Each step fills both buffers in a stall, parks port 0 in group 2 until
    // it has dropped frames that port 1 wrote, and returns it to group 0 on a
    // frame completion of both ports. Port 0 becomes the reference there, and
    // every port is paired again, so that both read the same frames once the
    // group has passed the frames held at the last return (Interface,
    // sections 9.1 and 9.5). A return that meets the completion to a core
    // cycle pairs port 0 against port 1 before it becomes the reference, so
    // the write moves by half a core cycle a step over eight cycles.
    task automatic run_overflow_return();
        int difference;
        int worst;
        logic [15:0] value;

        bclk_enable[2] = 1'b0;
        bclk_enable[3] = 1'b0;
        configure(1'b1);
        resume_ports(4'b0011);
        wait_frames(0, 3);
        pause_output(38.0 * 128.0 * bclk_period[0], "overflow_return start");
        wait_running(4'b0011, 100.0, "overflow_return start");
        expect_group_status(4'hF, 4'b0011, 0, 1, "overflow_return start");
        expect_group_status(4'hF, 4'b0011, 1, 0, "overflow_return start");
        check_ports_clean(4'b0011, "overflow_return start");

        // Both buffers overflow while the ports run apart
        wait_frames(0, 4);
        pause_output(28.0 * 128.0 * bclk_period[0], "overflow_return stall");
        wait_frames(0, 4);
        for (int attempt = 0; attempt < count_17; attempt++) begin
            if (attempt > 0) begin
                pause_output(6.0 * 128.0 * bclk_period[0], "overflow_return stall");
                wait_frames(0, 2);
                reg_write(GROUP, 16'h00E2);
                wait_frames(0, 8);
            end
            group_write_at(0, real'(attempt - 13) * core_period / 2.0, 16'h00E0);
            wait_frames(0, 2);
        end
        expect_group_status(4'b0111, 4'b0001, 0, 0, "overflow_return end");
        wait_frames(0, 72);
        expect_group_status(4'b0111, 4'b0001, 0, 0, "overflow_return end");

        // FILL 1 is sampled one SPI frame after FILL 0, so ports that read
        // the same frames agree within two frames
        worst = 0;
        for (int sample = 0; sample < count_4; sample++) begin
            burst_read(FILL, 2);
            difference = int'(spi_buffer[0]) - int'(spi_buffer[1]);
            note($sformatf("overflow_return: FILL %0d and %0d", spi_buffer[0], spi_buffer[1]));
            if (difference < 0)
                difference = -difference;
            if (difference > worst)
                worst = difference;
            wait_us(3.0);
        end
        if (worst > 8)
            fail($sformatf("overflow_return: fills of ports 0 and 1 differ by up to %0d words", worst));
        reg_read(PORT_STATUS, value);
        note($sformatf("overflow_return: PORT_STATUS %04h", value));
        if (value[1:0] !== 2'b11 || value[5:4] !== 2'b11 || value[9:8] !== 2'b00 || value[13:12] !== 2'b00)
            fail($sformatf("overflow_return: PORT_STATUS %04h (live and overflow of ports 0 and 1, no underflow or loss expected)",
                           value));
    endtask

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------

    initial begin
        rst_n = 1'b0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        errors = 0;
        captured_count = 0;
        capture_on = 1'b0;
        dsd_enable = 1'b0;
        sources_on = 1'b0;
        slot_mirror = 1'b0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 7.299;
        spi_half = (7.0 * core_period > 50.0) ? 7.0 * core_period : 50.0;
        for (int port = 0; port < count_4; port++) begin
            bclk_enable[port] = 1'b0;
            start_frame[port] = IDLE;
            stop_frame[port] = IDLE;
            frames_sent[port] = 0;
        end

        load_case();
        dsd_enable = 1'b1;
        sources_on = 1'b1;
        apply_reset();

        case (test_name)
            "smoke":           run_smoke();
            "workload":        run_workload();
            "identity":        run_identity();
            "exact_256":       run_exact_256();
            "exact_64":        run_exact_64();
            "tracker":         run_tracker();
            "table":           run_table();
            "faults":          run_faults();
            "review":          run_review();
            "deskew":          run_deskew();
            "deskew_same":     run_deskew_same();
            "regroup":         run_regroup();
            "overflow":        run_overflow();
            "overflow_groups": run_overflow_groups();
            "overflow_return": run_overflow_return();
            default:           fail($sformatf("unknown run %s", test_name));
        endcase

        note($sformatf("%s: %0d DSD periods captured", test_name, captured_count));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #8ms;
        $display("BENCH FAIL watchdog expired in run %s", test_name);
        $finish;
    end

endmodule
