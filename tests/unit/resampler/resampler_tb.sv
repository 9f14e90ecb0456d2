// ============================================================================
// resampler_tb.sv  Resampler and interpolator against model vectors
// ============================================================================

`timescale 1ns/1ps

module resampler_tb;

    localparam int MAX_FRAMES = 4096;
    localparam int MAX_WORDS  = 4096;
    localparam int WATCHDOG   = 600000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic por_n = 1'b0;
    logic out_rst_n = 1'b0;

    always #3.6495 clk = ~clk;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic               round_start;
    logic               round_done;
    logic [3:0]         group_ready = 4'd0;
    logic [31:0]        step [4];
    logic [15:0]        phase [4];
    logic [3:0]         override = 4'hF;
    logic [3:0]         pull_request;
    logic [3:0]         pull_start;
    logic               pull_done = 1'b0;
    logic [23:0]        staged_sample [16];
    logic [1:0]         frac_top [4];
    logic [3:0]         group_running;
    logic [7:0]         group_of_port;
    logic               next_write;
    logic [2:0]         next_pair;
    logic [47:0]        next_data;
    logic               busy;
    logic               table_write = 1'b0;
    logic [9:0]         table_address = 10'd0;
    logic [47:0]        table_write_data = 48'd0;
    logic               table_fetch = 1'b0;
    logic [47:0]        table_read_data;
    logic               table_busy;
    logic               table_refused;
    logic               run = 1'b0;
    logic               clear_busy;

    logic               dsd_mode;
    logic [15:0]        channel_running;
    logic               room = 1'b0;
    logic               issue_valid;
    logic [2:0]         issue_channel;
    logic signed [23:0] issue_input [2];
    logic [1:0]         issue_active;
    logic               silence_bit;
    logic               word_issued;

    resampler u_resampler (
        .clk              (clk),
        .rst_n            (rst_n),
        .por_n            (por_n),
        .scan_en          (1'b0),
        .round_start      (round_start),
        .round_done       (round_done),
        .group_ready      (group_ready),
        .step             (step),
        .phase            (phase),
        .override         (override),
        .pull_request     (pull_request),
        .pull_start       (pull_start),
        .pull_done        (pull_done),
        .staged_sample    (staged_sample),
        .frac_top         (frac_top),
        .group_running    (group_running),
        .group_of_port    (group_of_port),
        .next_write       (next_write),
        .next_pair        (next_pair),
        .next_data        (next_data),
        .busy             (busy),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_fetch      (table_fetch),
        .table_read_data  (table_read_data),
        .table_busy       (table_busy),
        .table_refused    (table_refused),
        .run              (run),
        .clear_busy       (clear_busy)
    );

    linear_interpolator u_interpolator (
        .clk             (clk),
        .rst_n           (rst_n),
        .out_rst_n       (out_rst_n),
        .scan_en         (1'b0),
        .dsd_mode        (dsd_mode),
        .next_write      (next_write),
        .next_pair       (next_pair),
        .next_data       (next_data),
        .round_done      (round_done),
        .round_start     (round_start),
        .channel_running (channel_running),
        .room            (room),
        .issue_valid     (issue_valid),
        .issue_channel   (issue_channel),
        .issue_input     (issue_input),
        .issue_active    (issue_active),
        .silence_bit     (silence_bit),
        .word_issued     (word_issued)
    );

    always_comb begin
        for (int ch = 0; ch < 16; ch++) begin
            channel_running[ch] = group_running[group_of_port[2 * (ch / 4) +: 2]];
        end
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [47:0] table_words [1024];
    logic [23:0] samples [16 * MAX_FRAMES];
    logic [23:0] expected [16 * MAX_WORDS];
    logic [31:0] params [16];
    string       folder;
    int          frames;
    int          words;
    int          ready_delay [4];
    int          errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH ERROR at %0t: %s", $time, message);
        if (errors >= 10) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("BENCH FAIL: no +vectors folder");
            $finish;
        end
        $readmemh({folder, "/table.hex"}, table_words);
        $readmemh({folder, "/params.hex"}, params);
        for (int g = 0; g < 4; g++) begin
            step[g]        = params[3 * g];
            phase[g]       = params[3 * g + 1][15:0];
            ready_delay[g] = params[3 * g + 2];
        end
        dsd_mode      = params[12][0];
        group_of_port = params[13][7:0];
        frames        = params[14];
        words         = params[15];
        $readmemh({folder, "/samples.hex"}, samples, 0, 16 * frames - 1);
        $readmemh({folder, "/expected.hex"}, expected, 0, 16 * words - 1);
        if (^table_words[1023] === 1'bx || ^expected[16 * words - 1] === 1'bx) begin
            $display("BENCH FAIL: vectors incomplete");
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Scheduler stub
    // ------------------------------------------------------------------------

    int frame_index [4];
    int pull_wait = -1;
    logic [3:0] pulled_groups;

    always @(posedge clk) begin
        pull_done <= 1'b0;
        if (pull_request != 4'd0) begin
            if (pull_wait >= 0) begin
                fail("pull request while a pull is pending");
            end
            pulled_groups = pull_request;
            for (int g = 0; g < 4; g++) begin
                if (pull_start[g]) begin
                    frame_index[g] = 0;
                end else if (pull_request[g]) begin
                    frame_index[g] = frame_index[g] + 1;
                end
            end
            pull_wait = $urandom_range(6, 0);
        end else if (pull_wait == 0) begin
            for (int ch = 0; ch < 16; ch++) begin
                int g;
                g = group_of_port[2 * (ch / 4) +: 2];
                if (pulled_groups[g]) begin
                    staged_sample[ch] <= frame_index[g] < frames ? samples[ch * frames + frame_index[g]] : 24'd0;
                end
            end
            pull_done <= 1'b1;
            pull_wait = -1;
        end else if (pull_wait > 0) begin
            pull_wait = pull_wait - 1;
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer stub
    // ------------------------------------------------------------------------

    logic room_always;

    initial begin
        room_always = $test$plusargs("room_always");
    end

    always @(posedge clk) begin
        room <= room_always ? 1'b1 : ($urandom_range(99, 0) < 70);
    end

    // ------------------------------------------------------------------------
    // Running flags
    // ------------------------------------------------------------------------

    // Running must fall within RUNNING_SETTLE cycles of group_ready falling,
    // with or without a round start, and never while group_ready stays high.
    localparam int RUNNING_SETTLE = 4;

    logic [3:0] ready_withheld = 4'd0;
    logic [3:0] ready_before = 4'd0;
    logic [3:0] running_before = 4'd0;
    logic [3:0] stale_reported = 4'd0;
    int         round_starts = 0;
    int         ready_low [4] = '{default: 0};
    int         starts_at_fall [4] = '{default: 0};
    int         stop_latency [4] = '{default: -1};

    always @(posedge clk) begin
        round_starts += int'(round_start);
        for (int g = 0; g < 4; g++) begin
            if (group_ready[g]) begin
                ready_low[g] = 0;
                stale_reported[g] = 1'b0;
            end else begin
                if (ready_before[g]) begin
                    starts_at_fall[g] = round_starts;
                end
                ready_low[g]++;
            end
            if (running_before[g] && !group_running[g] && !group_ready[g]) begin
                stop_latency[g] = ready_low[g];
            end
            if (group_running[g] && ready_low[g] > RUNNING_SETTLE && !stale_reported[g]) begin
                stale_reported[g] = 1'b1;
                fail($sformatf("group %0d still running %0d cycles after group_ready fell, %0d round starts since",
                               g, ready_low[g], round_starts - starts_at_fall[g]));
            end
            if (running_before[g] && !group_running[g] && group_ready[g] && ready_before[g]) begin
                fail($sformatf("group %0d stopped with group_ready high", g));
            end
        end
        ready_before = group_ready;
        running_before = group_running;
    end

    // ------------------------------------------------------------------------
    // Issue checker
    // ------------------------------------------------------------------------

    int   checked [16];
    int   segment_word = 0;
    int   segment_words = -1;
    int   word_count = 0;
    int   checked_words = 0;
    logic new_segment = 1'b1;
    logic silence_expected;

    always @(posedge clk) begin
        if (!out_rst_n) begin
            word_count = 0;
        end
        if (round_start) begin
            if (segment_words >= 0 && segment_words != (dsd_mode ? 32 : 8)) begin
                fail($sformatf("segment held %0d words", segment_words));
            end
            new_segment = 1'b1;
            segment_words = 0;
        end
        if (issue_valid && word_issued) begin
            segment_word = new_segment ? 0 : segment_word + 1;
            new_segment = 1'b0;
            silence_expected = 8'h69 >> (7 - (word_count % 8));
            word_count++;
            if (segment_words >= 0) begin
                segment_words++;
            end
        end
        if (issue_valid) begin
            if (silence_bit !== silence_expected) begin
                fail("silence bit out of sequence");
            end
            for (int e = 0; e < 2; e++) begin
                int ch;
                ch = 8 * e + issue_channel;
                if (issue_active[e] && ready_withheld[group_of_port[2 * (ch / 4) +: 2]]) begin
                    fail($sformatf("channel %0d carries data while its group_ready is low", ch));
                end
                if (issue_active[e]) begin
                    if (checked[ch] == 0 && segment_word != 0) begin
                        fail($sformatf("channel %0d started at word %0d of a segment", ch, segment_word));
                    end
                    if (checked[ch] < words) begin
                        if (issue_input[e] !== expected[ch * words + checked[ch]]) begin
                            fail($sformatf("channel %0d word %0d: got %06h, model %06h", ch, checked[ch],
                                           24'(issue_input[e]), expected[ch * words + checked[ch]]));
                        end
                        checked_words++;
                    end
                    checked[ch]++;
                end else if (checked[ch] != 0) begin
                    fail($sformatf("channel %0d stopped running", ch));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round checker
    // ------------------------------------------------------------------------

    logic [3:0] active_groups = 4'd0;
    int         start_round [4] = '{default: -1};
    int         round_cycles = 0;
    int         round_busy = 0;
    int         round_busy_expected = 0;
    int         round_writes = 0;
    int         longest_round = 0;
    int         rounds = 0;
    int         full_rounds = 0;
    int         full_round_cycles = 0;
    int         full_round_busy = 0;
    logic       in_round = 1'b0;

    always @(posedge clk) begin
        if (round_start) begin
            if (in_round) begin
                fail("round start during a round");
            end
            in_round = 1'b1;
            active_groups = active_groups & group_ready;
            round_cycles = 0;
            round_busy = 0;
            round_writes = 0;
            round_busy_expected = 0;
        end else if (in_round) begin
            round_cycles++;
            round_busy += busy;
            round_writes += next_write;
            if (pull_request != 4'd0) begin
                if ((pull_request & ~active_groups & ~pull_start) != 4'd0) begin
                    fail($sformatf("pull by stopped groups %04b", pull_request & ~active_groups & ~pull_start));
                end
                if ((pull_start & active_groups) != 4'd0) begin
                    fail($sformatf("start of running groups %04b", pull_start & active_groups));
                end
                for (int g = 0; g < 4; g++) begin
                    if (pull_start[g]) begin
                        start_round[g] = round_starts;
                    end
                end
                active_groups = active_groups | pull_start;
                for (int q = 0; q < 8; q++) begin
                    if (pull_request[group_of_port[2 * (q / 2) +: 2]]) begin
                        round_busy_expected++;
                    end
                end
            end
            if (round_done) begin
                in_round = 1'b0;
                rounds++;
                for (int q = 0; q < 8; q++) begin
                    if (active_groups[group_of_port[2 * (q / 2) +: 2]]) begin
                        round_busy_expected += 32;
                    end
                end
                if (round_busy != round_busy_expected) begin
                    fail($sformatf("round busy %0d cycles, expected %0d", round_busy, round_busy_expected));
                end
                if (round_writes != 8) begin
                    fail($sformatf("round wrote %0d pairs", round_writes));
                end
                if (round_cycles > longest_round) begin
                    longest_round = round_cycles;
                end
                if (round_busy == 264) begin
                    full_rounds++;
                    full_round_cycles = round_cycles;
                    full_round_busy = round_busy;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table access and run control
    // ------------------------------------------------------------------------

    int refusals = 0;

    always @(posedge clk) begin
        refusals += table_refused;
    end

    task automatic table_commit(input int address, input logic [47:0] data);
        @(negedge clk);
        table_write      = 1'b1;
        table_address    = 10'(address);
        table_write_data = data;
        @(negedge clk);
        table_write      = 1'b0;
    endtask

    task automatic table_read(input int address, output logic [47:0] data);
        int wait_cycles;
        @(negedge clk);
        table_fetch   = 1'b1;
        table_address = 10'(address);
        @(negedge clk);
        table_fetch   = 1'b0;
        wait_cycles   = 1;
        while (table_busy) begin
            @(negedge clk);
            wait_cycles++;
        end
        if (wait_cycles > 8) begin
            fail($sformatf("fetch took %0d cycles", wait_cycles));
        end
        data = table_read_data;
    endtask

    logic [47:0] word;
    logic [47:0] held;
    int          ring_loaded;
    int          clear_cycles;
    int          refusals_before;
    int          cycle = 0;
    int          start_cycle = 0;
    logic        loaded = 1'b0;

    always @(posedge clk) begin
        cycle++;
        if (cycle > WATCHDOG) begin
            $display("BENCH FAIL: watchdog, %0d words checked", checked_words);
            $finish;
        end
    end

    // Refused fetches while running take the coefficient port for one cycle,
    // so the round controller sees stalls at random points.
    always @(negedge clk) begin
        if (loaded && run && !table_write && $urandom_range(150, 0) == 0) begin
            table_fetch   = 1'b1;
            table_address = 10'($urandom_range(1023, 0));
        end else if (loaded && run) begin
            table_fetch = 1'b0;
        end
    end

    always @(posedge clk) begin
        for (int g = 0; g < 4; g++) begin
            if (ready_withheld[g]) begin
                group_ready[g] <= 1'b0;
            end else if (loaded && cycle - start_cycle >= ready_delay[g]) begin
                group_ready[g] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output reset
    // ------------------------------------------------------------------------

    // Groups 0 and 1 lose group_ready while the output side is in reset, as
    // when their ports are reset with it, and groups 2 and 3 keep it.
    localparam logic [3:0] WITHHELD = 4'b0011;

    logic output_reset_run;

    initial begin
        output_reset_run = $test$plusargs("output_reset");
    end

    task automatic output_reset();
        int starts_before;
        int return_start;

        wait (checked[0] >= 240 && checked[4] >= 240 && checked[8] >= 240 && checked[12] >= 240);

        // The reset is applied between two words of a segment, because it
        // restarts the pattern count and the segment must stay open.
        @(negedge clk);
        while (u_interpolator.word_active || u_interpolator.select_valid || issue_valid
               || u_interpolator.segment_complete || u_interpolator.word == 5'd0) begin
            @(negedge clk);
        end
        out_rst_n = 1'b0;
        $display("output reset after word %0d of a segment", u_interpolator.word);

        // The round in progress ends
        repeat (600) @(negedge clk);
        starts_before = round_starts;
        ready_withheld = WITHHELD;
        for (int ch = 0; ch < 16; ch++) begin
            if (WITHHELD[group_of_port[2 * (ch / 4) +: 2]]) begin
                checked[ch] = 0;
            end
        end
        repeat (2000) @(negedge clk);
        if (round_starts != starts_before) begin
            fail($sformatf("%0d rounds started during the output reset", round_starts - starts_before));
        end
        if (group_running !== ~WITHHELD) begin
            fail($sformatf("running %04b at the end of the output reset, expected %04b", group_running, ~WITHHELD));
        end
        $display("output reset: groups 0 and 1 stopped %0d and %0d cycles after group_ready fell",
                 stop_latency[0], stop_latency[1]);
        out_rst_n = 1'b1;

        // Retirement at the first round start after the release
        wait (round_starts >= starts_before + 3);
        @(negedge clk);
        if (group_running !== ~WITHHELD) begin
            fail($sformatf("running %04b after three round starts with group_ready low, expected %04b",
                           group_running, ~WITHHELD));
        end

        // Fresh start
        ready_withheld = 4'b0000;
        wait (group_ready == 4'b1111);
        return_start = round_starts;
        while (round_starts < return_start + 2) begin
            @(negedge clk);
            if ((group_running & WITHHELD) != 4'd0 && round_starts < return_start + 2) begin
                fail($sformatf("running %04b before the second round start after group_ready returned",
                               group_running));
                break;
            end
        end
        repeat (RUNNING_SETTLE) @(negedge clk);
        if (group_running !== 4'b1111) begin
            fail($sformatf("running %04b one round after the fresh start, expected 1111", group_running));
        end
        if (start_round[0] != return_start + 1 || start_round[1] != return_start + 1) begin
            fail($sformatf("groups 0 and 1 started at round starts %0d and %0d, expected %0d",
                           start_round[0], start_round[1], return_start + 1));
        end
        $display("output reset: groups 0 and 1 started again at round start %0d", return_start + 1);
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst_n     = 1'b1;
        por_n     = 1'b1;
        out_rst_n = 1'b1;

        // Refusal during the clear
        refusals_before = refusals;
        table_commit(5, 48'h123456789ABC);
        @(negedge clk);
        if (refusals != refusals_before + 1) begin
            fail("write during the clear was not refused");
        end
        clear_cycles = 3;
        while (clear_busy) begin
            @(negedge clk);
            clear_cycles++;
        end
        $display("clear took %0d cycles after release", clear_cycles);
        if (clear_cycles < 256 || clear_cycles > 260) begin
            fail("clear length out of range");
        end

        // Load and read back
        for (int n = 0; n < 1024; n++) begin
            table_commit(n, table_words[n]);
        end
        foreach (table_words[n]) begin
            if (n % 97 == 0 || n == 1023) begin
                table_read(n, word);
                if (word !== table_words[n]) begin
                    fail($sformatf("read back word %0d: %012h", n, word));
                end
            end
        end

        // Coefficient banks across a table write
        // A bank's data output must keep the word last read when the bank is
        // written, because the macro drives the written word there if its read
        // enable is also high. No output shows it, so the check reads the
        // macro outputs directly, with no round reading the table.
        for (int bank = 0; bank < 4; bank++) begin
            table_read(256 * bank + 17, held);
            table_commit(256 * bank + 18, ~table_words[256 * bank + 18]);
            repeat (2) @(negedge clk);
            if (u_resampler.coef_dout[bank] !== held) begin
                fail($sformatf("coefficient bank %0d data output %012h after a write, %012h read before",
                               bank, u_resampler.coef_dout[bank], held));
            end
            table_commit(256 * bank + 18, table_words[256 * bank + 18]);
        end

        // Refusal while running
        run = 1'b1;
        refusals_before = refusals;
        table_commit(7, ~table_words[7]);
        table_read(7, word);
        @(negedge clk);
        if (refusals != refusals_before + 2 || word !== 48'd0) begin
            fail("access while running was not refused");
        end

        loaded = 1'b1;
        start_cycle = cycle;
        if (output_reset_run) begin
            output_reset();
        end
        wait (checked[0] >= words && checked[4] >= words && checked[8] >= words && checked[12] >= words
              && checked[3] >= words && checked[7] >= words && checked[11] >= words && checked[15] >= words);
        loaded = 1'b0;

        // Refused write left the word alone
        @(negedge clk);
        table_fetch = 1'b0;
        run = 1'b0;
        table_read(7, word);
        if (word !== table_words[7]) begin
            fail("refused write changed the table");
        end

        for (int ch = 0; ch < 16; ch++) begin
            if (checked[ch] < words) begin
                fail($sformatf("channel %0d checked only %0d words", ch, checked[ch]));
            end
        end

        // Ring reset between two clock edges
        // In the chip the datapath reset is held over clock edges, and the
        // rings turn while it is held. A pulse with no edge shows a ring
        // register that does not clear by itself. This comes last because
        // the issue checker would see every channel stop.
        @(negedge clk);
        ring_loaded = 0;
        for (int ch = 0; ch < 16; ch++) begin
            ring_loaded += int'(u_interpolator.value[ch] != '0) + int'(u_interpolator.slope[ch] != '0)
                           + int'(u_interpolator.next[ch] != '0);
        end
        #1 rst_n = 1'b0;
        #1 rst_n = 1'b1;
        #0.5;
        for (int ch = 0; ch < 16; ch++) begin
            if (u_interpolator.value[ch] !== '0 || u_interpolator.slope[ch] !== '0
                || u_interpolator.next[ch] !== '0) begin
                fail($sformatf("channel %0d after a reset pulse: A %06h, D %07h, N %06h", ch,
                               u_interpolator.value[ch], u_interpolator.slope[ch], u_interpolator.next[ch]));
            end
        end
        $display("ring reset: %0d of 48 ring registers held data before the pulse", ring_loaded);
        if (ring_loaded < 40) begin
            fail("rings nearly empty before the reset pulse");
        end

        $display("FIGURE checked_words %0d", checked_words);
        $display("FIGURE rounds %0d", rounds);
        $display("FIGURE longest_round_cycles %0d", longest_round);
        $display("FIGURE full_round_cycles %0d", full_round_cycles);
        $display("FIGURE full_round_busy %0d", full_round_busy);
        $display("FIGURE table_refusals %0d", refusals);
        if (errors == 0 && full_rounds > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
