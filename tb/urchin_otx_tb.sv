// ============================================================================
// urchin_otx_tb.sv    Self-checking top-level testbench of urchin_otx
// ============================================================================

module urchin_otx_tb;

    // ========================================================================
    // Case files
    // ========================================================================

    localparam int CTL_DEPTH  = 8192;
    localparam int CB_DEPTH   = 8192;
    localparam int ACT_DEPTH  = 64;
    localparam int STS_DEPTH  = 256;
    localparam int SEG_DEPTH  = 256;
    localparam int TXD_DEPTH  = 32768;
    localparam int RPT_DEPTH  = 64;

    localparam logic [7:0] FLAG_GATE      = 8'h01;
    localparam logic [7:0] FLAG_END       = 8'h02;
    localparam logic [7:0] FLAG_COUNT_SET = 8'h04;

    localparam logic [7:0] ACT_CORE_RESET   = 8'd1;
    localparam logic [7:0] ACT_SAMPLE_RESET = 8'd2;
    localparam logic [7:0] ACT_END          = 8'd3;
    localparam logic [7:0] ACT_STATUS_READY = 8'd4;
    localparam logic [7:0] ACT_REPORTS      = 8'd5;
    localparam logic [7:0] ACT_CTL_STALL    = 8'd6;
    localparam logic [7:0] ACT_WATCHDOG     = 8'd7;
    localparam logic [7:0] ACT_SAMPLE_AGAIN = 8'd8;

    localparam logic [3:0] TX_CHECK  = 4'h1;
    localparam logic [3:0] TX_IGNORE = 4'h2;
    localparam logic [3:0] TX_END    = 4'hF;

    localparam int LATENCY_BOUND     = 2150;
    localparam int LATENCY_FULL      = 4095;
    localparam int SYMBOL_CYCLES     = 1024;
    localparam int GRANT_STALL_MIN   = 100;

    // Word layouts, one hex word a line:
    //   ctl.hex   epoch[95:88]   idle[87:80]    flags[79:72]    gate[63:32]    data[31:0]
    //   cb.hex    epoch[127:120] idle[119:112]  flags[111:104]  gate[95:64]    data[63:0]
    //   act.hex   epoch[95:88]   kind[87:80]    mask[79:64]     count[63:32]   value[31:0]
    //   sts.hex   flags[71:64]   mask[63:32]    value[31:0]
    //   tx.hex    kind[63:60]    length[59:32]  count[31:0]
    //   txd.hex   sym[32]        frac[31:24]    i[23:12]        q[11:0]
    //   rpt.hex   full[5]        end[4]         start[3:0]
    logic [95:0]  ctl_words [CTL_DEPTH];
    logic [127:0] cb_words  [CB_DEPTH];
    logic [95:0]  act_words [ACT_DEPTH];
    logic [71:0]  sts_words [STS_DEPTH];
    logic [63:0]  seg_words [SEG_DEPTH];
    logic [35:0]  txd_words [TXD_DEPTH];
    logic [5:0]   rpt_words [RPT_DEPTH];

    string test_name;
    bit    files_loaded;

    // ========================================================================
    // Clocks and design
    // ========================================================================

    localparam real SAMPLE_PERIOD_NS = 19.531;

    real core_period_ns;

    logic        core_clk;
    logic        sample_clk;
    logic        core_rst_n;
    logic        sample_rst_n;

    logic [63:0] cb_data;
    logic        cb_valid;
    logic        cb_ready;
    logic [31:0] ctl_data;
    logic        ctl_valid;
    logic        ctl_ready;
    logic [31:0] sts_data;
    logic        sts_valid;
    logic        sts_ready;
    logic [11:0] tx_i;
    logic [11:0] tx_q;
    logic        tx_valid;
    logic        tx_sym;
    logic [7:0]  tx_frac;
    logic        scan_en;
    logic        test_mode;
    logic [8:0]  scan_in;
    logic [8:0]  scan_out;

    urchin_otx dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .sample_clk   (sample_clk),
        .sample_rst_n (sample_rst_n),
        .cb_data      (cb_data),
        .cb_valid     (cb_valid),
        .cb_ready     (cb_ready),
        .ctl_data     (ctl_data),
        .ctl_valid    (ctl_valid),
        .ctl_ready    (ctl_ready),
        .sts_data     (sts_data),
        .sts_valid    (sts_valid),
        .sts_ready    (sts_ready),
        .tx_i         (tx_i),
        .tx_q         (tx_q),
        .tx_valid     (tx_valid),
        .tx_sym       (tx_sym),
        .tx_frac      (tx_frac),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    initial begin
        core_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 13.333;
        forever #(core_period_ns * 0.5 * 1ns) core_clk = ~core_clk;
    end

    // The sample clock starts out of phase so that no edge meets a core edge.
    initial begin
        sample_clk = 1'b0;
        #(3.217ns);
        forever #(SAMPLE_PERIOD_NS * 0.5 * 1ns) sample_clk = ~sample_clk;
    end

    // ========================================================================
    // Shared state
    // ========================================================================

    int          epoch;
    logic [31:0] count;
    logic [31:0] count_offset;
    bit          offset_known;
    bit          count_set_pending;
    logic [31:0] count_set_value;
    bit          sync_first;
    bit          sync_second;

    int          core_hold_cycles;
    bit          core_skip;
    int          core_edges;
    int          sample_edges;
    bit          core_reset_acted;
    bit          sample_reset_acted;
    int          sample_hold_left;
    bit          again_armed;
    int          again_cycles;
    int          again_samples;
    int          again_mask;
    realtime     sample_release_time;
    realtime     core_edge_time;
    bit          tx_hold;
    int          tx_mask_left;
    int          mask_after;

    int          ctl_pointer;
    int          ctl_idle_left;
    bit          ctl_fire;
    int          cb_pointer;
    int          cb_idle_left;
    bit          cb_fire;
    bit          sts_level;

    int          act_pointer;
    int          sts_pointer;
    int          seg_pointer;
    int          seg_index;
    bit          in_segment;
    int          data_pointer;

    int          reports_expected;
    int          reports_seen;
    int          latency_max;
    int          symbol_cycles_max;
    bit          stall_required;
    int          grant_stall_run;
    int          grant_stall_max;
    int          samples_checked;
    int          status_checked;
    bit          finished;

    // ========================================================================
    // Helpers
    // ========================================================================

    function automatic bit count_reached(logic [31:0] gate);
        logic [31:0] difference;
        difference = count - gate;
        return !difference[31];
    endfunction

    function automatic bit entry_open(int entry_epoch, logic [7:0] flags, logic [31:0] gate);
        if (entry_epoch > epoch)
            return 1'b0;
        if (entry_epoch == epoch && (flags & FLAG_GATE) != 0)
            return count_reached(gate);
        return 1'b1;
    endfunction

    task automatic fail(string message);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL run=%s time=%0t count=%0d: %s", test_name, $time, count - count_offset, message);
            $finish;
        end
    endtask

    function automatic int first_coded_bit_word(int new_epoch);
        int index;
        index = cb_pointer;
        while ((cb_words[index][111:104] & FLAG_END) == 0 && int'(cb_words[index][127:120]) < new_epoch)
            index++;
        return index;
    endfunction

    function automatic int first_control_word(int new_epoch);
        int index;
        index = ctl_pointer;
        while ((ctl_words[index][79:72] & FLAG_END) == 0 && int'(ctl_words[index][95:88]) < new_epoch)
            index++;
        return index;
    endfunction

    // ========================================================================
    // Start
    // ========================================================================

    initial begin
        for (int i = 0; i < CTL_DEPTH; i++) ctl_words[i] = '0;
        for (int i = 0; i < CB_DEPTH; i++) cb_words[i] = '0;
        for (int i = 0; i < ACT_DEPTH; i++) act_words[i] = '0;
        for (int i = 0; i < STS_DEPTH; i++) sts_words[i] = '0;
        for (int i = 0; i < SEG_DEPTH; i++) seg_words[i] = '0;
        for (int i = 0; i < TXD_DEPTH; i++) txd_words[i] = '0;
        for (int i = 0; i < RPT_DEPTH; i++) rpt_words[i] = '0;

        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $readmemh({"tests/cases/", test_name, "/ctl.hex"}, ctl_words);
        $readmemh({"tests/cases/", test_name, "/cb.hex"}, cb_words);
        $readmemh({"tests/cases/", test_name, "/act.hex"}, act_words);
        $readmemh({"tests/cases/", test_name, "/sts.hex"}, sts_words);
        $readmemh({"tests/cases/", test_name, "/tx.hex"}, seg_words);
        $readmemh({"tests/cases/", test_name, "/txd.hex"}, txd_words);
        $readmemh({"tests/cases/", test_name, "/rpt.hex"}, rpt_words);
        if (act_words[0] == '0)
            fail("no case files for this run");
        files_loaded = 1'b1;
    end

    // Both reset pins fall shortly after time zero so that an asynchronous
    // reset sees an edge in every simulator.
    initial begin
        core_rst_n   = 1'b1;
        sample_rst_n = 1'b1;
        cb_data      = '0;
        cb_valid     = 1'b0;
        ctl_data     = '0;
        ctl_valid    = 1'b0;
        sts_ready    = 1'b0;
        scan_en      = 1'b0;
        test_mode    = 1'b0;
        scan_in      = '0;

        epoch             = 0;
        count             = '0;
        count_offset      = '0;
        offset_known      = 1'b1;
        count_set_pending = 1'b0;
        count_set_value   = '0;
        sync_first        = 1'b0;
        sync_second       = 1'b0;
        core_hold_cycles  = 0;
        core_skip         = 1'b0;
        core_edges        = 0;
        sample_edges      = 0;
        core_reset_acted  = 1'b0;
        sample_reset_acted = 1'b0;
        sample_hold_left  = 0;
        again_armed       = 1'b0;
        again_cycles      = 0;
        again_samples     = 0;
        again_mask        = 0;
        sample_release_time = 0;
        core_edge_time     = 0;
        tx_hold           = 1'b1;
        tx_mask_left      = 0;
        mask_after        = 0;
        ctl_pointer       = 0;
        ctl_idle_left     = 0;
        ctl_fire          = 1'b0;
        cb_pointer        = 0;
        cb_idle_left      = 0;
        cb_fire           = 1'b0;
        sts_level         = 1'b1;
        act_pointer       = 0;
        sts_pointer       = 0;
        seg_pointer       = 0;
        seg_index         = 0;
        in_segment        = 1'b0;
        data_pointer      = 0;
        reports_expected  = -1;
        reports_seen      = 0;
        latency_max       = 0;
        symbol_cycles_max = 0;
        stall_required    = 1'b0;
        grant_stall_run   = 0;
        grant_stall_max   = 0;
        samples_checked   = 0;
        status_checked    = 0;
        finished          = 1'b0;

        #(1ns);
        core_rst_n   = 1'b0;
        sample_rst_n = 1'b0;
        core_hold_cycles = 10;
        sample_hold_left = 8;
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        int limit_us;
        limit_us = 20000;
        wait (files_loaded);
        for (int i = 0; i < ACT_DEPTH; i++)
            if (act_words[i][87:80] == ACT_WATCHDOG)
                limit_us = int'(act_words[i][31:0]);
        #(limit_us * 1us);
        fail($sformatf("watchdog after %0d us (ctl word %0d, cb word %0d, action %0d, segment %0d)",
                       limit_us, ctl_pointer, cb_pointer, act_pointer, seg_pointer));
    end

    // ========================================================================
    // Core domain: reset, stream drivers and status
    // ========================================================================

    initial begin
        wait (files_loaded);
        forever begin
            @(negedge core_clk);

            // ready and valid stay low in reset and up to the second edge after it
            if (core_reset_acted && (!core_rst_n || core_edges < 2)) begin
                if (cb_ready !== 1'b0 || ctl_ready !== 1'b0 || sts_valid !== 1'b0)
                    fail($sformatf("core reset: cb_ready=%b ctl_ready=%b sts_valid=%b, expected 0",
                                   cb_ready, ctl_ready, sts_valid));
            end
            else if (core_reset_acted && $isunknown({cb_ready, ctl_ready, sts_valid}))
                fail("unknown level on cb_ready, ctl_ready or sts_valid");

            ctl_fire = ctl_valid && ctl_ready;
            cb_fire = cb_valid && cb_ready;

            // a GRANT header held back by a full grant queue
            if (ctl_valid && !ctl_ready && core_edges >= 2 && ctl_data[31:28] == 4'h6) begin
                grant_stall_run++;
                if (grant_stall_run > grant_stall_max)
                    grant_stall_max = grant_stall_run;
            end
            else
                grant_stall_run = 0;

            if (sts_valid && sts_ready)
                check_status(sts_data);

            @(posedge core_clk);
            core_edge_time = $realtime;
            if (!core_rst_n) begin
                ctl_fire = 1'b0;
                cb_fire = 1'b0;
                core_edges = 0;
                core_reset_acted = 1'b1;
            end
            else
                core_edges++;
            if (ctl_fire && (ctl_words[ctl_pointer][79:72] & FLAG_COUNT_SET) != 0) begin
                count_set_value = ctl_data;
                count_set_pending = 1'b1;
                epoch++;
            end

            #(1ns);

            // release of a core reset, in the cycle before the first offer
            if (!core_rst_n) begin
                if (core_hold_cycles > 0)
                    core_hold_cycles--;
                if (core_hold_cycles == 0) begin
                    core_rst_n = 1'b1;
                    tx_mask_left = mask_after;
                    tx_hold = !sample_rst_n;
                end
            end

            // A queued sample reset falls a set number of cycles after the
            // release of the one before it. The cycles count from the first
            // rising edge after that release, also when the release came
            // within the last nanosecond.
            if (again_armed && sample_rst_n && core_edge_time > sample_release_time) begin
                if (again_cycles == 0) begin
                    again_armed = 1'b0;
                    start_sample_reset(again_samples, again_mask);
                end
                else
                    again_cycles--;
            end

            if (core_skip) begin
                core_skip = 1'b0;
                ctl_pointer = first_control_word(epoch);
                cb_pointer = first_coded_bit_word(epoch);
                ctl_idle_left = 0;
                cb_idle_left = 0;
            end

            drive_control();
            drive_coded_bits();
            sts_ready = sts_level;
        end
    end

    task automatic drive_control();
        logic [95:0] entry;
        if (ctl_fire) begin
            ctl_pointer++;
            ctl_idle_left = int'(ctl_words[ctl_pointer][87:80]);
        end
        entry = ctl_words[ctl_pointer];
        ctl_valid = 1'b0;
        if (!core_rst_n || (entry[79:72] & FLAG_END) != 0)
            return;
        if (ctl_idle_left > 0) begin
            ctl_idle_left--;
            return;
        end
        if (entry_open(int'(entry[95:88]), entry[79:72], entry[63:32])) begin
            ctl_valid = 1'b1;
            ctl_data = entry[31:0];
        end
    endtask

    task automatic drive_coded_bits();
        logic [127:0] entry;
        if (cb_fire) begin
            cb_pointer++;
            cb_idle_left = int'(cb_words[cb_pointer][119:112]);
        end
        entry = cb_words[cb_pointer];
        cb_valid = 1'b0;
        if (!core_rst_n || (entry[111:104] & FLAG_END) != 0)
            return;
        if (cb_idle_left > 0) begin
            cb_idle_left--;
            return;
        end
        if (entry_open(int'(entry[127:120]), entry[111:104], entry[95:64])) begin
            cb_valid = 1'b1;
            cb_data = entry[63:0];
        end
    endtask

    // SYMBOL_REPORT words are checked in their own order and give the
    // figures; every other word is compared in order. A report whose latency
    // must saturate stays out of the latency figure.
    task automatic check_status(logic [31:0] word);
        logic [71:0] entry;
        bit          full;
        if (word[31:28] == 4'h9) begin
            full = rpt_words[reports_seen][5];
            if (reports_expected < 0)
                fail($sformatf("SYMBOL_REPORT %08h with CONTROL[0] clear", word));
            if (rpt_words[reports_seen][4])
                fail($sformatf("SYMBOL_REPORT %0d: got %08h, expected none", reports_seen, word));
            else if (word[3:0] != rpt_words[reports_seen][3:0])
                fail($sformatf("SYMBOL_REPORT %0d: start count [3:0] %0h, expected %0h",
                               reports_seen, word[3:0], rpt_words[reports_seen][3:0]));
            if (int'(word[15:4]) != SYMBOL_CYCLES)
                fail($sformatf("SYMBOL_REPORT %0d: %0d symbol cycles, expected %0d",
                               reports_seen, word[15:4], SYMBOL_CYCLES));
            if (full && int'(word[27:16]) != LATENCY_FULL)
                fail($sformatf("SYMBOL_REPORT %0d: latency %0d cycles, expected the saturated %0d",
                               reports_seen, word[27:16], LATENCY_FULL));
            if (!full && int'(word[27:16]) > LATENCY_BOUND)
                fail($sformatf("SYMBOL_REPORT %0d: latency %0d cycles, bound %0d",
                               reports_seen, word[27:16], LATENCY_BOUND));
            reports_seen++;
            if (!full && int'(word[27:16]) > latency_max)
                latency_max = int'(word[27:16]);
            if (int'(word[15:4]) > symbol_cycles_max)
                symbol_cycles_max = int'(word[15:4]);
            return;
        end
        entry = sts_words[sts_pointer];
        while (entry[64] && entry[71:65] == 0 && ((word ^ entry[31:0]) & entry[63:32]) != 0) begin
            sts_pointer++;
            entry = sts_words[sts_pointer];
        end
        if (entry[65])
            fail($sformatf("status word %0d: got %08h, expected none", status_checked, word));
        else if (((word ^ entry[31:0]) & entry[63:32]) != 0)
            fail($sformatf("status word %0d: got %08h, expected %08h (mask %08h)",
                           status_checked, word, entry[31:0], entry[63:32]));
        sts_pointer++;
        status_checked++;
    endtask

    // ========================================================================
    // Sample domain: counter copy, actions and tx comparison
    // ========================================================================

    // Counter copy. The counter is held at 0 by the second register of the
    // two-register reset synchronizer, which rises at the second rising edge
    // after the pin is released, so the count is 1 after the third edge. A
    // COUNT_SET is loaded at the first edge after its payload is accepted, or
    // at the first counting edge if the counter is still held then; the
    // design may take up to 8 sample clocks, and the difference (0 to 7) is
    // learned from the next tx_sym.
    initial begin
        wait (files_loaded);
        forever begin
            @(posedge sample_clk);
            if (!sample_rst_n) begin
                sync_first = 1'b0;
                sync_second = 1'b0;
                count = '0;
                sample_edges = 0;
                sample_reset_acted = 1'b1;
            end
            else begin
                if (count_set_pending && sync_second) begin
                    count = count_set_value;
                    count_set_pending = 1'b0;
                    offset_known = 1'b0;
                end
                else if (sync_second)
                    count = count + 1;
                else
                    count = '0;
                sync_second = sync_first;
                sync_first = 1'b1;
                sample_edges++;
            end

            @(negedge sample_clk);
            check_tx();
            run_actions();

            if (!sample_rst_n && sample_hold_left > 0) begin
                sample_hold_left--;
                if (sample_hold_left == 0) begin
                    sample_rst_n = 1'b1;
                    sample_release_time = $realtime;
                    tx_mask_left = mask_after;
                    tx_hold = !core_rst_n;
                end
            end
            else if (tx_mask_left > 0 && sample_rst_n && core_rst_n)
                tx_mask_left--;
        end
    end

    task automatic check_tx();
        logic [63:0] segment;
        logic [35:0] expected;
        logic [31:0] position;
        bit          idle;

        idle = tx_valid === 1'b0 && tx_sym === 1'b0 && tx_i === '0 && tx_q === '0 && tx_frac === '0;

        // every tx port is low in reset and up to the second edge after it
        if (sample_reset_acted && (!sample_rst_n || sample_edges < 2)) begin
            if (!idle)
                fail($sformatf("sample reset: tx_valid=%b tx_sym=%b tx_i=%03h tx_q=%03h tx_frac=%02h, expected 0",
                               tx_valid, tx_sym, tx_i, tx_q, tx_frac));
            return;
        end
        if (!sample_reset_acted || tx_hold || tx_mask_left > 0)
            return;
        if ($isunknown({tx_valid, tx_sym}))
            fail("unknown level on tx_valid or tx_sym");

        segment = seg_words[seg_pointer];

        // the first symbol after a COUNT_SET gives the load delay
        if (!offset_known) begin
            if (idle && segment[63:60] != TX_END && $signed(count - segment[31:0]) > 7)
                fail($sformatf("first symbol after COUNT_SET not sent by count %0d (start %0d)",
                               segment[31:0] + 7, segment[31:0]));
            if (idle)
                return;
            if (tx_valid !== 1'b1 || tx_sym !== 1'b1 || segment[63:60] != TX_CHECK)
                fail($sformatf("first sample after COUNT_SET: tx_valid=%b tx_sym=%b, expected a symbol start",
                               tx_valid, tx_sym));
            count_offset = count - segment[31:0];
            offset_known = 1'b1;
            if (count_offset > 7)
                fail($sformatf("COUNT_SET reached the counter %0d sample clocks late", count_offset + 1));
        end
        position = count - count_offset;

        if (!in_segment && segment[63:60] != TX_END && position == segment[31:0]) begin
            in_segment = 1'b1;
            seg_index = 0;
        end

        if (!in_segment) begin
            if (!idle)
                fail($sformatf("tx sample where none is expected: tx_valid=%b tx_sym=%b tx_i=%03h tx_q=%03h tx_frac=%02h",
                               tx_valid, tx_sym, tx_i, tx_q, tx_frac));
            return;
        end

        if (segment[63:60] == TX_CHECK) begin
            expected = txd_words[data_pointer];
            if (tx_valid !== 1'b1 || tx_sym !== expected[32] || tx_frac !== expected[31:24]
                    || tx_i !== expected[23:12] || tx_q !== expected[11:0])
                fail($sformatf("sample %0d: expected valid=1 sym=%b i=%03h q=%03h frac=%02h, got valid=%b sym=%b i=%03h q=%03h frac=%02h",
                               samples_checked, expected[32], expected[23:12], expected[11:0], expected[31:24],
                               tx_valid, tx_sym, tx_i, tx_q, tx_frac));
            data_pointer++;
            samples_checked++;
        end
        else if (segment[63:60] != TX_IGNORE)
            fail($sformatf("tx segment %0d has an unknown kind", seg_pointer));

        seg_index++;
        if (seg_index == int'(segment[59:32])) begin
            in_segment = 1'b0;
            seg_pointer++;
        end
    endtask

    task automatic run_actions();
        logic [95:0] action;
        int          next_word;
        forever begin
            action = act_words[act_pointer];
            if (int'(action[95:88]) != epoch || !count_reached(action[63:32]))
                return;
            act_pointer++;
            case (action[87:80])
                ACT_CORE_RESET: begin
                    // every control word before the reset has been taken
                    next_word = ctl_pointer + int'(ctl_fire);
                    if ((ctl_words[next_word][79:72] & FLAG_END) == 0 && int'(ctl_words[next_word][95:88]) <= epoch)
                        fail($sformatf("control word %0d not taken before the core reset", next_word));
                    core_rst_n = 1'b0;
                    core_hold_cycles = int'(action[31:0]);
                    mask_after = int'(action[79:64]);
                    tx_hold = 1'b1;
                    epoch++;
                    core_skip = 1'b1;
                end
                ACT_SAMPLE_RESET: start_sample_reset(int'(action[31:0]), int'(action[79:64]));
                ACT_SAMPLE_AGAIN: begin
                    // value[31:16] core cycles after the next release,
                    // value[15:0] sample clocks long
                    again_armed = 1'b1;
                    again_cycles = int'(action[31:16]);
                    again_samples = int'(action[15:0]);
                    again_mask = int'(action[79:64]);
                end
                ACT_STATUS_READY: sts_level = action[0];
                ACT_REPORTS:      reports_expected = int'(action[31:0]);
                ACT_CTL_STALL:    stall_required = 1'b1;
                ACT_WATCHDOG:     ;
                ACT_END: begin
                    end_of_run();
                    return;
                end
                default: fail($sformatf("unknown action %08h", action));
            endcase
        end
    endtask

    task automatic start_sample_reset(int samples, int mask);
        sample_rst_n = 1'b0;
        count = '0;
        sync_first = 1'b0;
        sync_second = 1'b0;
        sample_hold_left = samples;
        mask_after = mask;
        tx_hold = 1'b1;
        in_segment = 1'b0;
        count_offset = '0;
        offset_known = 1'b1;
        epoch++;
    endtask

    // ========================================================================
    // End of run
    // ========================================================================

    task automatic end_of_run();
        logic [71:0] entry;
        if ((ctl_words[ctl_pointer][79:72] & FLAG_END) == 0)
            fail($sformatf("control word %0d of the case never accepted", ctl_pointer));
        if ((cb_words[cb_pointer][111:104] & FLAG_END) == 0)
            fail($sformatf("coded-bit word %0d of the case never accepted", cb_pointer));
        if (seg_words[seg_pointer][63:60] != TX_END)
            fail($sformatf("tx segment %0d at count %0d never reached", seg_pointer, seg_words[seg_pointer][31:0]));
        entry = sts_words[sts_pointer];
        while (entry[64] && !entry[65]) begin
            sts_pointer++;
            entry = sts_words[sts_pointer];
        end
        if (!entry[65])
            fail($sformatf("status word %0d never sent: expected %08h", status_checked, entry[31:0]));
        if (stall_required && grant_stall_max < GRANT_STALL_MIN)
            fail($sformatf("grant queue never held a GRANT header back (longest wait %0d cycles)", grant_stall_max));
        if (reports_expected >= 0) begin
            $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
            $display("FIGURE latency_cycles %0d", latency_max);
            if (reports_seen != reports_expected)
                fail($sformatf("%0d SYMBOL_REPORT words, expected %0d", reports_seen, reports_expected));
            if (symbol_cycles_max > SYMBOL_CYCLES)
                fail($sformatf("symbol took %0d cycles, limit %0d", symbol_cycles_max, SYMBOL_CYCLES));
            if (latency_max > LATENCY_BOUND)
                fail($sformatf("latency %0d cycles, bound %0d", latency_max, LATENCY_BOUND));
        end
        if (!finished) begin
            finished = 1'b1;
            $display("run %s: %0d samples and %0d status words checked", test_name, samples_checked, status_checked);
            $display("BENCH PASS");
            $finish;
        end
    endtask

endmodule
