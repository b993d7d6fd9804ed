`timescale 1ns/1ps

module harmonium_tb;

    localparam int STIMULUS_SIZE = 1 << 20;
    localparam int EXPECTED_SIZE = 1 << 18;
    localparam int FRAME_BANKS = 4;
    localparam int FRAME_BANK_SIZE = 1 << 18;

    // stimulus opcodes
    localparam logic [3:0] OP_END = 4'h0;
    localparam logic [3:0] OP_WORD = 4'h1;
    localparam logic [3:0] OP_PIXELS = 4'h2;
    localparam logic [3:0] OP_SEED = 4'h3;
    localparam logic [3:0] OP_IDLE = 4'h4;
    localparam logic [3:0] OP_DRAIN = 4'h5;
    localparam logic [3:0] OP_RESET = 4'h6;
    localparam logic [3:0] OP_READY = 4'h7;
    localparam logic [3:0] OP_GAPS = 4'h8;
    localparam logic [3:0] OP_STRICT = 4'h9;
    localparam logic [3:0] OP_FIGURE = 4'hA;
    localparam logic [3:0] OP_MARK = 4'hB;
    localparam logic [3:0] OP_FRAME = 4'hC;
    localparam logic [3:0] OP_FRAME_SEND = 4'hD;
    localparam logic [3:0] OP_CALL = 4'hE;
    localparam logic [3:0] OP_SET = 4'hF;

    // expected record classes
    localparam logic [3:0] DETECTION = 4'h0;
    localparam logic [3:0] ENGINE_ORDERED = 4'h1;
    localparam logic [3:0] PARSER_ORDERED = 4'h2;
    localparam logic [3:0] PARSER_FREE = 4'h3;
    localparam logic [3:0] OPTIONAL = 4'h4;
    localparam logic [3:0] BARRIER = 4'h5;
    localparam logic [3:0] LAST = 4'hF;

    localparam real PIX_PERIOD = 13.468;
    localparam real DRIVE_DELAY = 1.0;

    // ports
    logic        clk_core;
    logic        clk_pix;
    logic        rst_core_n;
    logic        rst_pix_n;
    logic [31:0] pix_data;
    logic        pix_valid;
    wire         pix_ready;
    wire  [47:0] det_data;
    wire         det_valid;
    logic        det_ready;
    wire  [7:0]  scan_out;

    harmonium dut (
        .clk_core   (clk_core),
        .clk_pix    (clk_pix),
        .rst_core_n (rst_core_n),
        .rst_pix_n  (rst_pix_n),
        .pix_data   (pix_data),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready),
        .det_data   (det_data),
        .det_valid  (det_valid),
        .det_ready  (det_ready),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out)
    );

    // run settings
    string test_name;
    int unsigned seed;
    real core_period;
    real core_phase;
    int lanes;
    int case_label;
    real time_limit_us;
    real watchdog_us;
    real tree_cycles_limit;

    // data files
    logic [35:0] stimulus [STIMULUS_SIZE];
    logic [51:0] expected [EXPECTED_SIZE];
    logic [31:0] frames [FRAME_BANKS * FRAME_BANK_SIZE];
    bit          matched [EXPECTED_SIZE];
    int          expected_count;

    // values sampled just before each rising edge
    logic        pix_ready_sampled;
    logic        pix_valid_sampled;
    logic        det_valid_sampled;
    logic        det_ready_sampled;
    logic [47:0] det_data_sampled;
    real         last_pix_edge;
    real         last_core_edge;

    // bench state
    int unsigned random_state;
    int unsigned pixel_state;
    int          frame_pointer;
    logic [17:0] frame_size;
    int          words_sent;
    int          records_taken;
    int          detections_taken;
    int          closings_taken;
    longint      progress;
    real         last_transfer;
    bit          strict;
    int          gap_probability;
    int          gap_longest;
    int          ready_mode;
    int          ready_probability;
    int          ready_burst;
    int          ready_hold;
    logic [26:0] last_busy;
    logic [26:0] busy_mark;
    logic [26:0] busy_reference;
    bit          busy_reference_kept;
    int          program_counter;
    int          return_address;
    bit          clocks_running = 1'b0;
    bit          reset_armed = 1'b0;
    real         reset_time;
    logic [31:0] reset_argument;
    bit          checking = 1'b0;

    // checker state
    int head;
    int parser_head;
    int optional_low;
    int ordered_head;
    int accepted_index;

    // hang bounds of the closing records still to come, in the model's order
    int  bounds [$];
    int  bound_cycles;
    int  bounds_early;
    real bound_share;

    // reset monitor state
    int  pix_edges_in_pix_reset;
    int  pix_edges_in_core_reset;
    int  pix_edges_after_pix_release;
    int  pix_edges_after_core_release;
    int  core_edges_in_reset;
    int  cycles_since_reset;
    logic [26:0] busy_floor;
    bit  core_reset_since_edge;
    real core_fall_time;
    real core_rise_time;
    int  core_edges_after_rise;
    real core_left_time;
    bit  core_left_known;
    int  pix_edges_after_core_left;
    bit  det_pending;
    logic [47:0] det_pending_data;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic [31:0] next_pixel();
        pixel_state ^= pixel_state << 13;
        pixel_state ^= pixel_state >> 17;
        pixel_state ^= pixel_state << 5;
        return {8'h00, pixel_state[23:0]};
    endfunction

    function automatic string decode(logic [47:0] record);
        logic [2:0] kind;
        kind = record[47:45];
        case (kind)
            3'd0: return $sformatf("detection level %0d x %0d y %0d score %0d",
                                   record[44:40], record[39:31], record[30:22], $signed(record[21:0]));
            3'd1: return $sformatf("end of level %0d with %0d detections (busy %0d)",
                                   record[44:40], record[39:27], record[26:0]);
            3'd2: return $sformatf("level error %0d with %0d detections (busy %0d)",
                                   record[44:40], record[39:27], record[26:0]);
            3'd3: return (record[44:0] == 0) ? "configuration error"
                                               : $sformatf("configuration error with fields %012h", record);
            3'd4: return (record[44:0] == 0) ? "stray word"
                                               : $sformatf("stray word with fields %012h", record);
            3'd5: return (record[39:0] == 0) ? $sformatf("pixel reset in level %0d", record[44:40])
                                               : $sformatf("pixel reset with fields %012h", record);
            default: return $sformatf("record of unknown kind %0d (%012h)", kind, record);
        endcase
    endfunction

    function automatic string describe(int index);
        if (index >= expected_count) begin
            return "nothing";
        end
        case (expected[index][51:48])
            BARRIER: return $sformatf("entry %0d, the core reset", index);
            OPTIONAL: return $sformatf("entry %0d, optional %s", index, decode(expected[index][47:0]));
            default: return $sformatf("entry %0d, %s", index, decode(expected[index][47:0]));
        endcase
    endfunction

    // the simulator completes the time step after $finish, so the calling process is parked here
    task automatic stop();
        $finish;
        forever begin
            #(1000.0);
        end
    endtask

    task automatic fail(string reason);
        $display("case %0d, %0d words sent, %0d records taken, at %0.3f us",
                 case_label, words_sent, records_taken, $realtime / 1000.0);
        $display("BENCH FAIL %s", reason);
        stop();
    endtask

    // closing records are compared without the busy-cycle count
    function automatic bit same_record(logic [47:0] record, logic [47:0] wanted);
        if (record[47:45] == 3'd1 || record[47:45] == 3'd2) begin
            return record[47:27] == wanted[47:27];
        end
        return record == wanted;
    endfunction

    function automatic void advance_heads();
        while (head < expected_count && (matched[head] || expected[head][51:48] == OPTIONAL)) begin
            head++;
        end
        while (parser_head < expected_count
               && (matched[parser_head]
                   || (expected[parser_head][51:48] != PARSER_ORDERED && expected[parser_head][51:48] != PARSER_FREE))) begin
            parser_head++;
        end
        while (ordered_head < expected_count
               && (matched[ordered_head] || expected[ordered_head][51:48] != PARSER_ORDERED)) begin
            ordered_head++;
        end
    endfunction

    function automatic void accept(int index, logic [47:0] record);
        matched[index] = 1'b1;
        accepted_index = index;
        records_taken++;
        progress++;
        if (record[47:45] == 3'd0) begin
            detections_taken++;
        end
        if (record[47:45] == 3'd1 || record[47:45] == 3'd2) begin
            closings_taken++;
            last_busy = record[26:0];
            settle_bound();
        end
        advance_heads();
    endfunction

    // A closing record can arrive before the operation that ended its level has armed the bound.
    function automatic void settle_bound();
        if (bounds.size() > 0) begin
            if (bound_cycles * 100.0 / bounds[0] > bound_share) begin
                bound_share = bound_cycles * 100.0 / bounds[0];
            end
            void'(bounds.pop_front());
        end else begin
            bounds_early++;
        end
        bound_cycles = 0;
    endfunction

    function automatic void arm_bound(int cycles);
        if (bounds_early > 0) begin
            bounds_early--;
        end else begin
            if (bounds.size() == 0) begin
                bound_cycles = 0;
            end
            bounds.push_back(cycles);
        end
    endfunction

    // the busy-cycle count runs from the core reset and never exceeds the cycles since then;
    // level errors made by the parser carry zero, so only nonzero counts of level errors are followed
    task automatic check_busy(logic [47:0] record);
        if (record[47:45] == 3'd1 || (record[47:45] == 3'd2 && record[26:0] != 0)) begin
            if (record[26:0] < busy_floor) begin
                fail($sformatf("busy-cycle count fell from %0d in %s", busy_floor, decode(record)));
            end
            if (record[26:0] > cycles_since_reset) begin
                fail($sformatf("busy-cycle count above the %0d cycles since the core reset in %s",
                               cycles_since_reset, decode(record)));
            end
            busy_floor = record[26:0];
        end
    endtask

    function automatic int find_optional(logic [47:0] record);
        for (int index = optional_low; index < expected_count; index++) begin
            if (expected[index][51:48] == BARRIER) begin
                break;
            end
            if (expected[index][51:48] == OPTIONAL && !matched[index] && same_record(record, expected[index][47:0])) begin
                return index;
            end
        end
        return -1;
    endfunction

    task automatic take_record(logic [47:0] record);
        int found;
        logic [3:0] head_class;
        found = -1;

        if (record[47:45] == 3'd0) begin
            for (int index = head; index < expected_count; index++) begin
                if (expected[index][51:48] == BARRIER) begin
                    break;
                end
                if (expected[index][51:48] == DETECTION && !matched[index] && expected[index][47:0] == record) begin
                    found = index;
                    break;
                end
            end
            if (found < 0) begin
                found = find_optional(record);
            end
            if (found < 0) begin
                fail($sformatf("unexpected %s; next expected is %s", decode(record), describe(head)));
            end
            accept(found, record);
            return;
        end

        head_class = (head < expected_count) ? expected[head][51:48] : LAST;
        if ((head_class == ENGINE_ORDERED || head_class == PARSER_ORDERED) && same_record(record, expected[head][47:0])) begin
            accept(head, record);
            return;
        end
        if (parser_head < expected_count && expected[parser_head][51:48] == PARSER_FREE
            && same_record(record, expected[parser_head][47:0])) begin
            accept(parser_head, record);
            return;
        end
        found = find_optional(record);
        if (found >= 0) begin
            accept(found, record);
            return;
        end
        if (head_class == DETECTION) begin
            fail($sformatf("got %s while %s is missing", decode(record), describe(head)));
        end
        fail($sformatf("got %s, expected %s", decode(record), describe(head)));
    endtask

    // Detections are matched past outstanding records, so without this a detection of a later level
    // could pass a parser record of class 2 unnoticed.
    task automatic check_order(logic [47:0] record);
        if (ordered_head < accepted_index) begin
            fail($sformatf("got %s ahead of %s", decode(record), describe(ordered_head)));
        end
    endtask

    // a core reset loses whatever the queue held, so the records before it are settled here
    task automatic pass_barrier();
        if (head >= expected_count || expected[head][51:48] != BARRIER) begin
            fail($sformatf("core reset while %s is outstanding", describe(head)));
        end
        matched[head] = 1'b1;
        optional_low = head + 1;
        bounds.delete();
        bound_cycles = 0;
        bounds_early = 0;
        if (parser_head < head) begin
            fail($sformatf("core reset while %s is outstanding", describe(parser_head)));
        end
        advance_heads();
    endtask

    // clocks
    initial begin
        clk_pix = 1'b0;
        last_pix_edge = -1.0;
        #(PIX_PERIOD / 2.0);
        forever begin
            #(PIX_PERIOD / 2.0);
            pix_ready_sampled = pix_ready;
            pix_valid_sampled = pix_valid;
            last_pix_edge = $realtime;
            clk_pix = 1'b1;
            #(PIX_PERIOD / 2.0);
            clk_pix = 1'b0;
        end
    end

    initial begin
        real high_time;
        clk_core = 1'b0;
        wait (clocks_running);
        high_time = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
        #(core_phase);
        forever begin
            #(core_period - high_time);
            det_valid_sampled = det_valid;
            det_ready_sampled = det_ready;
            det_data_sampled = det_data;
            last_core_edge = $realtime;
            clk_core = 1'b1;
            #(high_time);
            clk_core = 1'b0;
        end
    end

    // pixel-side reset rules
    always @(posedge clk_pix) begin
        if (checking) begin
            if (!rst_pix_n) begin
                pix_edges_in_pix_reset++;
                pix_edges_after_pix_release = 0;
            end else begin
                pix_edges_in_pix_reset = 0;
                pix_edges_after_pix_release++;
            end
            if (!rst_core_n) begin
                pix_edges_in_core_reset++;
                pix_edges_after_core_release = 0;
            end else begin
                pix_edges_in_core_reset = 0;
                pix_edges_after_core_release++;
            end
            if (pix_ready_sampled && pix_edges_in_pix_reset >= 1) begin
                fail("pix_ready high during the pixel reset");
            end
            // low from the second or third edge of a core reset, so the first sample that must be low is at the fourth
            if (pix_ready_sampled && pix_edges_in_core_reset >= 4) begin
                fail("pix_ready high during the core reset");
            end
            if (pix_ready_sampled && pix_edges_after_pix_release >= 1 && pix_edges_after_pix_release <= 4) begin
                fail($sformatf("pix_ready high at clk_pix edge %0d after the pixel reset", pix_edges_after_pix_release));
            end
            if (pix_ready_sampled && pix_edges_after_core_release == 1) begin
                fail("pix_ready high at the first clk_pix edge after the core reset");
            end

            // The core leaves reset at the second clk_core edge after rst_core_n rises. pix_ready then follows
            // the crossed core reset (two clk_pix edges) and the write side (one more), so a word transfers at
            // the fourth clk_pix edge after that clk_core edge. An edge that coincides with it is not judged.
            if (core_left_known && rst_core_n && rst_pix_n) begin
                if ($realtime - core_left_time < 0.001) begin
                    core_left_known = 1'b0;
                end else begin
                    pix_edges_after_core_left++;
                    if (pix_edges_after_pix_release >= pix_edges_after_core_left + 8) begin
                        if (pix_ready_sampled && pix_edges_after_core_left <= 3) begin
                            fail($sformatf("pix_ready high at clk_pix edge %0d after the core left reset", pix_edges_after_core_left));
                        end
                        if (!pix_ready_sampled && pix_edges_after_core_left == 4) begin
                            fail("pix_ready still low at the fourth clk_pix edge after the core left reset");
                        end
                    end
                    if (pix_edges_after_core_left >= 4) begin
                        core_left_known = 1'b0;
                    end
                end
            end

            // with the core long out of reset, pix_ready rises on the fifth edge after a pixel reset
            if (!pix_ready_sampled && pix_edges_after_pix_release == 6 && pix_edges_after_core_release > 40) begin
                fail("pix_ready still low at the sixth clk_pix edge after the pixel reset");
            end
            if (strict && pix_valid_sampled && !pix_ready_sampled) begin
                fail($sformatf("pix_ready low at a full pixel rate, word %0d", words_sent));
            end
        end
    end

    // record stream
    always @(posedge clk_core) begin
        if (checking) begin
            if (!rst_core_n) begin
                core_edges_in_reset++;
                cycles_since_reset = 0;
                busy_floor = 27'd0;
                if (det_valid_sampled && core_edges_in_reset >= 2) begin
                    fail("det_valid high during the core reset");
                end
                // The core reset asserts asynchronously, so a record offered at the first edge would transfer in reset.
                if (det_valid_sampled && core_edges_in_reset == 1 && last_core_edge - core_fall_time >= 0.001) begin
                    fail("det_valid still high at the first clk_core edge of the core reset");
                end
                det_pending = 1'b0;
            end else begin
                core_edges_in_reset = 0;
                if (det_pending && !core_reset_since_edge) begin
                    if (!det_valid_sampled) begin
                        fail($sformatf("det_valid fell before the transfer of %s", decode(det_pending_data)));
                    end
                    if (det_data_sampled != det_pending_data) begin
                        fail($sformatf("det_data changed from %s to %s before the transfer",
                                       decode(det_pending_data), decode(det_data_sampled)));
                    end
                end
                det_pending = det_valid_sampled && !det_ready_sampled;
                det_pending_data = det_data_sampled;
                cycles_since_reset++;
                if (det_valid_sampled && det_ready_sampled) begin
                    check_busy(det_data_sampled);
                    take_record(det_data_sampled);
                    check_order(det_data_sampled);
                end
                if (bounds.size() > 0 && det_ready_sampled) begin
                    bound_cycles++;
                    if (bound_cycles > bounds[0]) begin
                        fail($sformatf("no closing record within %0d clk_core cycles with det_ready high after its level ended; next expected is %s",
                                       bounds[0], describe(head)));
                    end
                end
            end
            core_reset_since_edge = 1'b0;
        end
    end

    // clk_core edges after the rise of rst_core_n, where an edge at the rise itself leaves the release unknown
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_edges_after_rise = 0;
            core_left_known = 1'b0;
        end else if (core_edges_after_rise < 2) begin
            if ($realtime - core_rise_time < 0.001) begin
                core_edges_after_rise = 3;
            end else begin
                core_edges_after_rise++;
                if (core_edges_after_rise == 2) begin
                    core_left_time = $realtime;
                    core_left_known = $realtime - last_pix_edge >= 0.001;
                    pix_edges_after_core_left = 0;
                end
            end
        end
    end

    // det_ready patterns, driven on the falling edge so that no extra time step is simulated
    always @(negedge clk_core) begin
        case (ready_mode)
            0: det_ready = 1'b1;
            1: det_ready = (next_random() % 256) >= ready_probability;
            2: begin
                if (ready_hold > 0) begin
                    ready_hold--;
                    det_ready = 1'b0;
                end else if ((next_random() % 256) < ready_probability) begin
                    ready_hold = next_random() % ready_burst;
                    det_ready = 1'b0;
                end else begin
                    det_ready = 1'b1;
                end
            end
            3: det_ready = !det_ready;
            default: det_ready = 1'b0;
        endcase
    end

    // watchdog
    initial begin
        longint seen;
        real quiet;
        wait (checking);
        seen = progress;
        quiet = 0.0;
        forever begin
            #(1000.0);
            if (progress != seen) begin
                seen = progress;
                quiet = 0.0;
            end else begin
                quiet += 1.0;
            end
            if (quiet >= watchdog_us) begin
                fail($sformatf("watchdog, no progress for %0.0f us at op %0d (%09h), next expected is %s",
                               quiet, program_counter - 1, stimulus[program_counter - 1], describe(head)));
            end
            if ($realtime / 1000.0 >= time_limit_us) begin
                fail($sformatf("watchdog, run longer than %0.0f us", time_limit_us));
            end
        end
    end

    // pixel stream driver
    task automatic align_drive();
        if ($realtime == last_pix_edge) begin
            @(negedge clk_pix);
        end
    endtask

    task automatic send_word(logic [31:0] word, bit last_of_op);
        int gap;
        align_drive();
        if (gap_probability > 0 && (next_random() % 256) < gap_probability) begin
            gap = 1 + next_random() % gap_longest;
            pix_valid = 1'b0;
            repeat (gap) @(posedge clk_pix);
            @(negedge clk_pix);
        end
        pix_data = word;
        pix_valid = 1'b1;
        do begin
            @(posedge clk_pix);
        end while (!pix_ready_sampled);
        last_transfer = $realtime;
        words_sent++;
        progress++;
        if (last_of_op && stimulus[program_counter][35:32] == OP_RESET && stimulus[program_counter][3:2] == 2'd3) begin
            arm_reset(stimulus[program_counter][31:0], last_transfer);
        end
        @(negedge clk_pix);
        pix_valid = 1'b0;
    endtask

    // the reset process asserts at the armed time, which a reset timed from a transfer sets at that edge
    task automatic arm_reset(logic [31:0] argument, real reference_time);
        reset_argument = argument;
        reset_time = reference_time + argument[15:5] / 10.0;
        reset_armed = 1'b1;
    endtask

    always begin
        wait (reset_armed);
        if (reset_time < $realtime) begin
            fail($sformatf("reset %0.1f ns in the past", $realtime - reset_time));
        end
        #(reset_time - $realtime);
        if (reset_argument[1]) begin
            rst_core_n = 1'b0;
            core_fall_time = $realtime;
            core_reset_since_edge = 1'b1;
            pass_barrier();
        end
        if (reset_argument[0]) begin
            rst_pix_n = 1'b0;
        end
        #(reset_argument[23:16] * PIX_PERIOD);
        core_rise_time = $realtime;
        if ($realtime - last_core_edge < 0.001) begin
            core_edges_after_rise = 3;
        end
        rst_core_n = 1'b1;
        rst_pix_n = 1'b1;
        progress++;
        reset_armed = 1'b0;
    end

    task automatic apply_reset(logic [31:0] argument);
        logic [35:0] following;

        // offer the next word through the reset, looking into a call if one comes first
        following = stimulus[program_counter];
        if (following[35:32] == OP_CALL && following[31:0] != 32'hFFFFFFFF) begin
            following = stimulus[following[31:0]];
        end
        if (argument[4] && following[35:32] == OP_WORD) begin
            align_drive();
            pix_data = following[31:0];
            pix_valid = 1'b1;
        end

        if (!reset_armed) begin
            case (argument[3:2])
                2'd1: @(posedge clk_pix);
                2'd2: @(posedge clk_core);
                default: ;
            endcase
            arm_reset(argument, (argument[3:2] == 2'd3) ? last_transfer : $realtime);
        end
        wait (!reset_armed);
    endtask

    // reference pyramid levels are read from the files that the reference model writes
    task automatic load_frame(int bank, logic [4:0] level);
        string path;
        logic [31:0] header;
        int base;
        base = bank * FRAME_BANK_SIZE;
        path = $sformatf("tests/cases/reference/frame_level%02d_%0dx%0d.hex", level, frame_size[17:9], frame_size[8:0]);
        header = {2'b01, 7'b0, level, frame_size[17:9], frame_size[8:0]};
        frames[base] = ~header;
        $readmemh(path, frames, base, base + int'(frame_size[17:9]) * int'(frame_size[8:0]));
        if (frames[base] != header) begin
            fail($sformatf("%s does not start with the level header", path));
        end
    endtask

    task automatic show_figure(logic [31:0] argument);
        real value;
        if (argument[27:0] == 0) begin
            fail("figure with no evaluations");
        end
        value = real'(last_busy - busy_mark) * lanes / real'(argument[27:0]);
        if (argument[31:28] == 0) begin
            $display("FIGURE tree_cycles %0.2f", value);
            if (tree_cycles_limit > 0.0 && value > tree_cycles_limit) begin
                fail($sformatf("tree_cycles %0.2f above the limit of %0.2f", value, tree_cycles_limit));
            end
        end else begin
            $display("tree_cycles %0.2f over case %0d (%0d busy cycles, %0d window-trees)",
                     value, case_label, last_busy - busy_mark, argument[27:0]);
        end
    endtask

    // levels whose bank schedules are alike must take the same busy cycles
    task automatic compare_busy(logic [23:0] argument);
        logic [26:0] busy;
        busy = last_busy - busy_mark;
        if (argument[0] == 1'b0) begin
            busy_reference = busy;
            busy_reference_kept = 1'b1;
        end else if (!busy_reference_kept) begin
            fail("busy-cycle comparison with no reference kept");
        end else if (busy != busy_reference) begin
            fail($sformatf("%0d busy cycles since the mark in case %0d, where the reference level took %0d",
                           busy, case_label, busy_reference));
        end
    endtask

    task automatic finish_run();
        while (head < expected_count) begin
            @(posedge clk_core);
        end
        #(3000.0);
        $display("%0d words sent, %0d records (%0d detections, %0d closing records), %0.1f us",
                 words_sent, records_taken, detections_taken, closings_taken, $realtime / 1000.0);
        $display("closing records took at most %0.1f%% of their hang bounds", bound_share);
        $display("BENCH PASS");
        stop();
    endtask

    initial begin
        logic [35:0] operation;
        logic [31:0] argument;

        rst_core_n = 1'b0;
        rst_pix_n = 1'b0;
        pix_valid = 1'b0;
        pix_data = 32'h0;
        det_ready = 1'b0;
        strict = 1'b0;
        gap_probability = 0;
        gap_longest = 1;
        ready_mode = 0;
        ready_probability = 0;
        ready_burst = 1;
        ready_hold = 0;
        words_sent = 0;
        records_taken = 0;
        detections_taken = 0;
        closings_taken = 0;
        progress = 0;
        last_transfer = 0.0;
        last_busy = 27'd0;
        busy_mark = 27'd0;
        busy_reference = 27'd0;
        busy_reference_kept = 1'b0;
        head = 0;
        parser_head = 0;
        optional_low = 0;
        ordered_head = 0;
        accepted_index = 0;
        bound_cycles = 0;
        bounds_early = 0;
        bound_share = 0.0;
        pix_edges_in_pix_reset = 0;
        pix_edges_in_core_reset = 0;
        pix_edges_after_pix_release = 2;
        pix_edges_after_core_release = 2;
        core_edges_in_reset = 0;
        cycles_since_reset = 0;
        busy_floor = 27'd0;
        core_reset_since_edge = 1'b1;
        core_rise_time = 0.0;
        core_fall_time = 0.0;
        last_core_edge = -1.0;
        core_edges_after_rise = 0;
        core_left_time = 0.0;
        core_left_known = 1'b0;
        pix_edges_after_core_left = 0;
        det_pending = 1'b0;
        det_pending_data = 48'h0;
        pixel_state = 32'h1;
        frame_pointer = 0;
        frame_size = 18'd0;
        return_address = -1;
        case_label = 0;
        lanes = 8;
        time_limit_us = 20000.0;
        watchdog_us = 1000.0;
        tree_cycles_limit = 0.0;

        // settings
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test=NAME");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.695;
        end
        random_state = seed * 32'h9E3779B9 + 32'h1234567;
        if (random_state == 0) begin
            random_state = 1;
        end
        core_phase = (next_random() % 1000) * core_period / 1000.0;

        // files
        for (int index = 0; index < STIMULUS_SIZE; index++) begin
            stimulus[index] = {OP_SET, 32'hFF000000};
        end
        for (int index = 0; index < EXPECTED_SIZE; index++) begin
            expected[index] = {LAST, 48'h0};
            matched[index] = 1'b0;
        end
        $readmemh({"tests/cases/", test_name, "/stimulus.hex"}, stimulus);
        $readmemh({"tests/cases/", test_name, "/expected.hex"}, expected);
        expected_count = 0;
        while (expected_count < EXPECTED_SIZE && expected[expected_count][51:48] != LAST) begin
            expected_count++;
        end
        advance_heads();

        // both resets from the start, with no judgement until they have acted
        clocks_running = 1'b1;
        repeat (12) @(posedge clk_pix);
        #(DRIVE_DELAY);
        rst_pix_n = 1'b1;
        core_rise_time = $realtime;
        rst_core_n = 1'b1;
        checking = 1'b1;

        program_counter = 0;
        forever begin
            operation = stimulus[program_counter];
            argument = operation[31:0];
            program_counter++;
            case (operation[35:32])
                OP_END: finish_run();
                OP_WORD: send_word(argument, 1'b1);
                OP_PIXELS: begin
                    for (int count = 0; count < argument; count++) begin
                        send_word(next_pixel(), count == argument - 1);
                    end
                end
                OP_SEED: pixel_state = argument;
                OP_IDLE: begin
                    align_drive();
                    pix_valid = 1'b0;
                    repeat (argument) @(posedge clk_pix);
                    @(negedge clk_pix);
                    progress++;
                end
                OP_DRAIN: begin
                    while (head < argument) begin
                        @(posedge clk_core);
                    end
                    progress++;
                end
                OP_RESET: apply_reset(argument);
                OP_READY: begin
                    ready_mode = argument[31:28];
                    ready_probability = argument[7:0];
                    ready_burst = (argument[15:8] == 0) ? 1 : argument[15:8];
                    ready_hold = 0;
                end
                OP_GAPS: begin
                    gap_probability = argument[7:0];
                    gap_longest = (argument[23:8] == 0) ? 1 : argument[23:8];
                end
                OP_STRICT: strict = argument[0];
                OP_FIGURE: show_figure(argument);
                OP_MARK: busy_mark = last_busy;
                OP_FRAME: frame_pointer = argument[31:28] * FRAME_BANK_SIZE + argument[27:0];
                OP_FRAME_SEND: begin
                    for (int count = 0; count < argument; count++) begin
                        send_word(frames[frame_pointer], count == argument - 1);
                        frame_pointer++;
                    end
                end
                OP_CALL: begin
                    if (argument == 32'hFFFFFFFF) begin
                        program_counter = return_address;
                    end else begin
                        return_address = program_counter;
                        program_counter = argument;
                    end
                end
                OP_SET: begin
                    case (argument[31:24])
                        8'd0: case_label = argument[23:0];
                        8'd1: lanes = argument[23:0];
                        8'd2: time_limit_us = argument[23:0];
                        8'd3: watchdog_us = argument[23:0];
                        8'd4: frame_size = argument[17:0];
                        8'd5: load_frame(argument[7:5], argument[4:0]);
                        8'd6: tree_cycles_limit = argument[23:0] / 100.0;
                        8'd7: compare_busy(argument[23:0]);
                        8'd8: arm_bound(argument[23:0]);
                        default: fail($sformatf("stimulus ends without END at op %0d", program_counter - 1));
                    endcase
                end
                default: fail($sformatf("unknown op %09h", operation));
            endcase
        end
    end

endmodule
