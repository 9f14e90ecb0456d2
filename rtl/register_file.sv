// ============================================================================
// register_file.sv  Configuration, status, counters and table access
// ============================================================================

module register_file (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               reg_write,
    input  logic               reg_read,
    input  logic               reg_read_done,
    input  logic [6:0]         reg_address,
    input  logic [15:0]        reg_write_data,
    output logic [15:0]        reg_read_data,

    output logic               dsd_mode,
    output logic               run,
    output logic [3:0]         port_reset,
    output logic               output_reset,
    output logic               datapath_reset,
    output logic [7:0]         group_of_port,
    output logic [3:0]         override,
    output logic [31:0]        step_override [4],
    output logic [15:0]        phase [4],
    output logic signed [15:0] trim,

    input  logic               datapath_rst_n,
    input  logic               clear_busy,
    output logic               table_write,
    output logic               table_fetch,
    output logic [9:0]         table_address,
    output logic [47:0]        table_write_data,
    input  logic [47:0]        table_read_data,
    input  logic               table_busy,
    input  logic               table_refused,

    input  logic               underrun_event,
    input  logic [1:0]         instability_event,
    input  logic               output_stopped,
    input  logic [3:0]         live,
    input  logic [3:0]         overflow_event,
    input  logic [3:0]         underflow_event,
    input  logic [3:0]         lost_event,
    input  logic [3:0]         group_running,
    input  logic [1:0]         reference [4],
    input  logic [8:0]         fill [4],
    input  logic [31:0]        step_used [4],
    input  logic               engine_busy,
    input  logic               resampler_busy
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    localparam logic [6:0] ID             = 7'h00;
    localparam logic [6:0] CONTROL        = 7'h01;
    localparam logic [6:0] SOFT_RESET     = 7'h02;
    localparam logic [6:0] GROUP          = 7'h03;
    localparam logic [6:0] OVERRIDE       = 7'h04;
    localparam logic [6:0] TABLE_ADDR     = 7'h05;
    localparam logic [6:0] TABLE_DATA     = 7'h06;
    localparam logic [6:0] STATUS         = 7'h07;
    localparam logic [6:0] STEP_BASE      = 7'h08;
    localparam logic [6:0] PHASE_BASE     = 7'h10;
    localparam logic [6:0] COUNTER_CTRL   = 7'h14;
    localparam logic [6:0] UNDERRUNS      = 7'h15;
    localparam logic [6:0] CYCLES_HI      = 7'h16;
    localparam logic [6:0] CYCLES_LO      = 7'h17;
    localparam logic [6:0] ENGINE_HI      = 7'h18;
    localparam logic [6:0] ENGINE_LO      = 7'h19;
    localparam logic [6:0] RESAMPLER_HI   = 7'h1A;
    localparam logic [6:0] RESAMPLER_LO   = 7'h1B;
    localparam logic [6:0] INSTABILITIES  = 7'h1C;
    localparam logic [6:0] PORT_STATUS    = 7'h1D;
    localparam logic [6:0] GROUP_STATUS   = 7'h1E;
    localparam logic [6:0] FILL_BASE      = 7'h20;
    localparam logic [6:0] STEP_USED_BASE = 7'h24;
    localparam logic [6:0] TRIM           = 7'h2C;

    localparam logic [15:0] ID_VALUE = 16'h4C44;

    logic write_strobe [128];

    always_comb begin
        for (int address = 0; address < 128; address++) begin
            write_strobe[address] = reg_write && reg_address == 7'(address);
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // Configuration, table access and the read snapshot load only on a
    // register access or while a table word is on its way. The pending flags
    // stay in the enable, because a fetch counts its age and a datapath reset
    // ends it without any access. Like every clock gate here, it is also open
    // in reset, so that a register whose reset net starts low and never falls
    // still takes its reset value in simulation.
    logic access_clk;
    logic access_enable;
    logic next_pending;
    logic fetch_pending;
    logic commit_advance;

    assign access_enable = reg_write | reg_read | reg_read_done | commit_advance | next_pending | fetch_pending | ~rst_n;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_enable),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic [15:0] step_high [4];
    logic [15:0] step_low  [4];

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            dsd_mode       <= 1'b0;
            run            <= 1'b0;
            port_reset     <= '0;
            output_reset   <= 1'b0;
            datapath_reset <= 1'b0;
            group_of_port  <= 8'hE4;
            override       <= '0;
            trim           <= '0;
            for (int g = 0; g < 4; g++) begin
                step_high[g] <= '0;
                step_low[g]  <= '0;
                phase[g]     <= '0;
            end
        end else begin
            if (write_strobe[CONTROL]) begin
                dsd_mode <= reg_write_data[0];
                run      <= reg_write_data[1];
            end
            if (write_strobe[SOFT_RESET]) begin
                port_reset     <= reg_write_data[3:0];
                output_reset   <= reg_write_data[4];
                datapath_reset <= reg_write_data[5];
            end
            if (write_strobe[GROUP]) begin
                group_of_port <= reg_write_data[7:0];
            end
            if (write_strobe[OVERRIDE]) begin
                override <= reg_write_data[3:0];
            end
            if (write_strobe[TRIM]) begin
                trim <= reg_write_data;
            end
            for (int g = 0; g < 4; g++) begin
                if (write_strobe[STEP_BASE + 7'(2 * g)]) begin
                    step_high[g] <= reg_write_data;
                end
                if (write_strobe[STEP_BASE + 7'(2 * g + 1)]) begin
                    step_low[g] <= reg_write_data;
                end
                if (write_strobe[PHASE_BASE + 7'(g)]) begin
                    phase[g] <= reg_write_data;
                end
            end
        end
    end

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            step_override[g] = {step_high[g], step_low[g]};
        end
    end

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    // The word part advances on a completed read frame, not on reg_read,
    // because the SPI target takes read data for a frame before it knows
    // that the frame will complete. The next word is fetched when the third
    // part is taken, so that a read burst finds it in place for its next frame.
    logic        table_allowed;
    logic [9:0]  address_value;
    logic        fetch_next;
    logic [47:0] next_word;
    logic [1:0]  next_age;
    logic        take_last;
    logic [31:0] table_stage;
    logic [1:0]  write_part;
    logic [1:0]  read_part;
    logic [47:0] table_word;
    logic [1:0]  fetch_age;
    logic        refused_local;
    logic        start_fetch;
    logic        commit;
    logic        read_complete;

    assign table_allowed = !run && !datapath_reset && datapath_rst_n && !clear_busy;
    assign commit        = write_strobe[TABLE_DATA] && write_part == 2'd2;
    assign read_complete = reg_read_done && reg_address == TABLE_DATA && read_part == 2'd2;
    assign take_last     = reg_read && reg_address == TABLE_DATA && read_part == 2'd2 && !fetch_pending;
    assign start_fetch   = write_strobe[TABLE_ADDR];
    assign table_address = fetch_next ? address_value + 10'd1 : address_value;

    // Strobes and the refusal flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write    <= 1'b0;
            table_fetch    <= 1'b0;
            fetch_next     <= 1'b0;
            refused_local  <= 1'b0;
            commit_advance <= 1'b0;
        end else begin
            table_write    <= 1'b0;
            table_fetch    <= 1'b0;
            fetch_next     <= 1'b0;
            refused_local  <= 1'b0;
            commit_advance <= commit;

            if (commit) begin
                table_write   <= table_allowed;
                refused_local <= !table_allowed;
            end

            if (take_last) begin
                table_fetch <= table_allowed;
                fetch_next  <= 1'b1;
                if (!table_allowed) begin
                    refused_local <= 1'b1;
                end
            end else if (next_pending && !datapath_rst_n) begin
                refused_local <= 1'b1;
            end

            if (start_fetch) begin
                table_fetch   <= table_allowed;
                refused_local <= !table_allowed;
            end else if (!read_complete && fetch_pending && !datapath_rst_n) begin
                refused_local <= 1'b1;
            end
        end
    end

    // Address, words and fetch state
    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            address_value    <= '0;
            next_word        <= '0;
            next_pending     <= 1'b0;
            next_age         <= '0;
            table_stage      <= '0;
            write_part       <= '0;
            read_part        <= '0;
            table_word       <= '0;
            table_write_data <= '0;
            fetch_pending    <= 1'b0;
            fetch_age        <= '0;
        end else begin
            if (write_strobe[TABLE_ADDR]) begin
                address_value <= reg_write_data[9:0];
                write_part    <= '0;
                read_part     <= '0;
            end

            // Write sequence
            if (write_strobe[TABLE_DATA]) begin
                case (write_part)
                    2'd0:    table_stage[31:16] <= reg_write_data;
                    2'd1:    table_stage[15:0]  <= reg_write_data;
                    default: table_write_data   <= {table_stage, reg_write_data};
                endcase
                write_part <= commit ? 2'd0 : write_part + 2'd1;
            end

            // The address moves on one cycle after the commit, so that
            // table_write carries the address of the word it writes.
            if (commit_advance) begin
                address_value <= address_value + 10'd1;
            end

            // Read sequence
            if (reg_read_done && reg_address == TABLE_DATA) begin
                read_part <= read_complete ? 2'd0 : read_part + 2'd1;
            end

            if (read_complete) begin
                address_value <= address_value + 10'd1;
            end

            // Prefetch of the next word
            if (take_last) begin
                next_pending <= table_allowed;
                next_age     <= '0;
                next_word    <= '0;
            end else if (next_pending && !datapath_rst_n) begin
                next_pending <= 1'b0;
            end else if (next_pending && !read_complete) begin
                if (next_age != 2'd2) begin
                    next_age <= next_age + 2'd1;
                end else if (!table_busy) begin
                    next_word    <= table_read_data;
                    next_pending <= 1'b0;
                end
            end

            // Fetch. A fetch that the datapath reset interrupts ends as a
            // refused one.
            if (start_fetch) begin
                fetch_pending <= table_allowed;
                fetch_age     <= '0;
                table_word    <= '0;
            end else if (read_complete) begin
                table_word    <= next_word;
                fetch_pending <= next_pending;
                fetch_age     <= next_age;
                next_pending  <= 1'b0;
            end else if (fetch_pending && !datapath_rst_n) begin
                fetch_pending <= 1'b0;
            end else if (fetch_pending) begin
                if (fetch_age != 2'd2) begin
                    fetch_age <= fetch_age + 2'd1;
                end else if (!table_busy) begin
                    table_word    <= table_read_data;
                    fetch_pending <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    logic       table_refused_flag;
    logic       underrun_flag;
    logic       instability_flag;
    logic [3:0] overflow_flag;
    logic [3:0] underflow_flag;
    logic [3:0] lost_flag;

    // An event in the cycle of a W1C write sets the bit again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_refused_flag <= 1'b0;
            underrun_flag      <= 1'b0;
            instability_flag   <= 1'b0;
            overflow_flag      <= '0;
            underflow_flag     <= '0;
            lost_flag          <= '0;
        end else begin
            if (write_strobe[STATUS]) begin
                table_refused_flag <= table_refused_flag && !reg_write_data[0];
                underrun_flag      <= underrun_flag && !reg_write_data[3];
                instability_flag   <= instability_flag && !reg_write_data[4];
            end
            if (refused_local || table_refused) begin
                table_refused_flag <= 1'b1;
            end
            if (underrun_event) begin
                underrun_flag <= 1'b1;
            end
            if (|instability_event) begin
                instability_flag <= 1'b1;
            end
            if (write_strobe[PORT_STATUS]) begin
                overflow_flag  <= (overflow_flag & ~reg_write_data[7:4]) | overflow_event;
                underflow_flag <= (underflow_flag & ~reg_write_data[11:8]) | underflow_event;
                lost_flag      <= (lost_flag & ~reg_write_data[15:12]) | lost_event;
            end else begin
                overflow_flag  <= overflow_flag | overflow_event;
                underflow_flag <= underflow_flag | underflow_event;
                lost_flag      <= lost_flag | lost_event;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic        counter_clear;
    logic        freeze;
    logic [15:0] underrun_count;
    logic [31:0] cycle_count;
    logic [31:0] engine_count;
    logic [31:0] resampler_count;
    logic [15:0] instability_count;
    logic [16:0] instability_sum;

    assign counter_clear   = write_strobe[COUNTER_CTRL] && reg_write_data[0];
    assign instability_sum = {1'b0, instability_count} + 17'(instability_event[0]) + 17'(instability_event[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze            <= 1'b0;
            underrun_count    <= '0;
            cycle_count       <= '0;
            engine_count      <= '0;
            resampler_count   <= '0;
            instability_count <= '0;
        end else begin
            if (write_strobe[COUNTER_CTRL]) begin
                freeze <= reg_write_data[1];
            end

            if (counter_clear) begin
                underrun_count    <= '0;
                cycle_count       <= '0;
                engine_count      <= '0;
                resampler_count   <= '0;
                instability_count <= '0;
            end else begin
                if (underrun_event && !(&underrun_count)) begin
                    underrun_count <= underrun_count + 16'd1;
                end
                instability_count <= instability_sum[16] ? 16'hFFFF : instability_sum[15:0];
                if (!freeze) begin
                    cycle_count <= cycle_count + 32'd1;
                    if (engine_busy) begin
                        engine_count <= engine_count + 32'd1;
                    end
                    if (resampler_busy) begin
                        resampler_count <= resampler_count + 32'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // A read of a _HI register captures its _LO half, so that a burst of the
    // pair returns one coherent 32-bit value.
    logic [15:0] live_data;
    logic [15:0] low_snapshot;
    logic [6:0]  snapshot_address;
    logic [15:0] low_half;
    logic        high_read;

    always_comb begin
        high_read = 1'b0;
        low_half  = '0;
        case (reg_address)
            CYCLES_HI:    begin high_read = 1'b1; low_half = cycle_count[15:0];     end
            ENGINE_HI:    begin high_read = 1'b1; low_half = engine_count[15:0];    end
            RESAMPLER_HI: begin high_read = 1'b1; low_half = resampler_count[15:0]; end
            default: begin
                for (int g = 0; g < 4; g++) begin
                    if (reg_address == STEP_USED_BASE + 7'(2 * g)) begin
                        high_read = 1'b1;
                        low_half  = step_used[g][15:0];
                    end
                end
            end
        endcase
    end

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_snapshot     <= '0;
            snapshot_address <= '0;
        end else if (counter_clear) begin
            snapshot_address <= '0;
        end else if (reg_read && high_read) begin
            low_snapshot     <= low_half;
            snapshot_address <= reg_address + 7'd1;
        end
    end

    always_comb begin
        live_data = '0;
        case (reg_address)
            ID:            live_data = ID_VALUE;
            CONTROL:       live_data = {14'd0, run, dsd_mode};
            SOFT_RESET:    live_data = {10'd0, datapath_reset, output_reset, port_reset};
            GROUP:         live_data = {8'd0, group_of_port};
            OVERRIDE:      live_data = {12'd0, override};
            TABLE_ADDR:    live_data = {6'd0, address_value};
            TABLE_DATA: begin
                if (!fetch_pending) begin
                    case (read_part)
                        2'd0:    live_data = table_word[47:32];
                        2'd1:    live_data = table_word[31:16];
                        default: live_data = table_word[15:0];
                    endcase
                end
            end
            STATUS:        live_data = {lost_flag, underflow_flag, 2'd0, output_stopped, instability_flag,
                                        underrun_flag, fetch_pending, clear_busy, table_refused_flag};
            COUNTER_CTRL:  live_data = {14'd0, freeze, 1'b0};
            UNDERRUNS:     live_data = underrun_count;
            CYCLES_HI:     live_data = cycle_count[31:16];
            CYCLES_LO:     live_data = cycle_count[15:0];
            ENGINE_HI:     live_data = engine_count[31:16];
            ENGINE_LO:     live_data = engine_count[15:0];
            RESAMPLER_HI:  live_data = resampler_count[31:16];
            RESAMPLER_LO:  live_data = resampler_count[15:0];
            INSTABILITIES: live_data = instability_count;
            PORT_STATUS:   live_data = {lost_flag, underflow_flag, overflow_flag, live};
            GROUP_STATUS:  live_data = {4'd0, reference[3], reference[2], reference[1], reference[0], group_running};
            TRIM:          live_data = trim;
            default: begin
                for (int g = 0; g < 4; g++) begin
                    if (reg_address == STEP_BASE + 7'(2 * g)) begin
                        live_data = step_high[g];
                    end
                    if (reg_address == STEP_BASE + 7'(2 * g + 1)) begin
                        live_data = step_low[g];
                    end
                    if (reg_address == PHASE_BASE + 7'(g)) begin
                        live_data = phase[g];
                    end
                    if (reg_address == FILL_BASE + 7'(g)) begin
                        live_data = {7'd0, fill[g]};
                    end
                    if (reg_address == STEP_USED_BASE + 7'(2 * g)) begin
                        live_data = step_used[g][31:16];
                    end
                    if (reg_address == STEP_USED_BASE + 7'(2 * g + 1)) begin
                        live_data = step_used[g][15:0];
                    end
                end
            end
        endcase
    end

    assign reg_read_data = snapshot_address != 7'd0 && reg_address == snapshot_address ? low_snapshot : live_data;

endmodule
