// ============================================================================
// symbol_latency_tb.sv    SYMBOL_REPORT latency against the measured interval
// ============================================================================

`timescale 1ns / 1ps

module symbol_latency_tb;

    localparam real CORE_PERIOD_NS   = 13.333;
    localparam real SAMPLE_PERIOD_NS = 19.531;

    // Three single-symbol grants, then one of three symbols
    localparam int          GRANTS  = 4;
    localparam int          SYMBOLS = 6;
    localparam logic [31:0] LAST_TX = 32'd7_800;

    logic [31:0] tx_count [GRANTS] = '{32'd3_000, 32'd4_600, 32'd6_200, LAST_TX};
    logic [7:0]  symbols  [GRANTS] = '{8'd1, 8'd1, 8'd1, 8'd3};

    // ========================================================================
    // Clocks and design
    // ========================================================================

    logic        core_clk = 1'b0;
    logic        sample_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        sample_rst_n = 1'b1;
    logic [63:0] cb_data = '0;
    logic        cb_valid = 1'b0;
    logic        cb_ready;
    logic [31:0] ctl_data = '0;
    logic        ctl_valid = 1'b0;
    logic        ctl_ready;
    logic [31:0] sts_data;
    logic        sts_valid;
    logic        sts_ready = 1'b1;
    logic [11:0] tx_i;
    logic [11:0] tx_q;
    logic        tx_valid;
    logic        tx_sym;
    logic [7:0]  tx_frac;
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
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (9'd0),
        .scan_out     (scan_out)
    );

    always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

    initial begin
        #3.217;
        forever #(SAMPLE_PERIOD_NS / 2.0) sample_clk = !sample_clk;
    end

    // ========================================================================
    // Interval inside the design
    // ========================================================================

    // The scatter starts a symbol in the cycle in which the walker hands it
    // bin 0, and the output FIFO writes a first prefix sample in the cycle in
    // which the window unit offers it. Both are read at the falling edge, so
    // each cycle is that of its rising edge to come.
    int          failures = 0;
    int          cycle = 0;
    logic [31:0] bin_start [$];
    int          bin_cycle [$];
    logic [31:0] write_start [$];
    int          measured [$];

    always @(posedge core_clk)
        cycle++;

    always @(negedge core_clk) begin
        if (dut.u_scatter.bin_valid && dut.u_scatter.bin_first) begin
            bin_start.push_back(dut.u_scatter.sym_start);
            bin_cycle.push_back(cycle);
        end
        if (dut.u_out_fifo.fifo_valid && dut.u_out_fifo.fifo_first) begin
            if (bin_start.size() == 0) begin
                $display("  FAIL: first prefix sample of start %0d with no first bin before it",
                         dut.u_out_fifo.fifo_start);
                failures++;
            end
            else begin
                if (bin_start[0] != dut.u_out_fifo.fifo_start) begin
                    $display("  FAIL: first prefix sample of start %0d, first bin of start %0d",
                             dut.u_out_fifo.fifo_start, bin_start[0]);
                    failures++;
                end
                write_start.push_back(dut.u_out_fifo.fifo_start);
                measured.push_back(cycle - bin_cycle[0]);
                void'(bin_start.pop_front());
                void'(bin_cycle.pop_front());
            end
        end
    end

    // ========================================================================
    // Status
    // ========================================================================

    int reports = 0;
    int other_events = 0;
    bit resets_done = 1'b0;

    always @(negedge core_clk) begin
        if (sts_valid && sts_ready) begin
            case (sts_data[31:28])
                4'h1: resets_done = 1'b1;
                4'h7: ;
                4'h9: check_report(sts_data);
                default: begin
                    other_events++;
                    $display("  FAIL: unexpected status %08h", sts_data);
                end
            endcase
        end
    end

    task automatic check_report(input logic [31:0] word);
        int          interval;
        int          field;
        logic [31:0] start;
        reports++;
        field = int'(word[27:16]);
        if (measured.size() == 0) begin
            $display("  FAIL: SYMBOL_REPORT %08h before its first prefix sample was written", word);
            failures++;
            return;
        end
        interval = measured.pop_front();
        start = write_start.pop_front();
        $display("symbol at start %0d: reported latency %0d cycles, measured %0d", start, field, interval);
        if (word[3:0] != start[3:0]) begin
            $display("  FAIL: start count [3:0] %0h, expected %0h", word[3:0], start[3:0]);
            failures++;
        end
        if (field != interval) begin
            $display("  FAIL: reported %0d, measured %0d, %0d cycles short", field, interval, interval - field);
            failures++;
        end
    endtask

    // ========================================================================
    // Streams
    // ========================================================================

    // Inputs change after the rising edge and transfers are judged at the
    // falling edge, so the clock-gate latches see settled values.
    task automatic send(input logic [31:0] word);
        ctl_data  = word;
        ctl_valid = 1'b1;
        forever begin
            @(negedge core_clk);
            if (ctl_ready)
                break;
        end
        @(posedge core_clk);
        #1;
        ctl_valid = 1'b0;
    endtask

    bit cb_fire;

    always @(negedge core_clk)
        cb_fire = cb_valid && cb_ready;

    always @(posedge core_clk) begin
        #1;
        if (cb_fire)
            cb_data = {$urandom, $urandom};
    end

    task automatic send_grant(input int profile, input logic [7:0] count, input logic [31:0] start);
        send((32'h6 << 28) | (32'(profile) << 25) | (32'd120 << 11) | (32'(count) << 3));
        send(start);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        #1;
        core_rst_n   = 1'b0;
        sample_rst_n = 1'b0;
        #200;
        core_rst_n   = 1'b1;
        sample_rst_n = 1'b1;
        cb_valid     = 1'b1;
        cb_data      = {$urandom, $urandom};
        while (!resets_done)
            @(posedge core_clk);
        #1;

        // SYMBOL_REPORT on, unit coefficients, loading 1 to 12 by profile
        send(32'h1000_0005);
        send(32'd1);
        send((32'h3 << 28) | (32'd1024 << 10));
        repeat (1024)
            send(32'h4000_0000);
        send((32'h4 << 28) | (32'd120 << 7));
        repeat (120)
            send(32'hc963_a741);
        send(32'h5000_0000);

        // Each grant is queued well before its release at LEAD 1,448
        for (int index = 0; index < GRANTS; index++)
            send_grant(index, symbols[index], tx_count[index]);

        while (reports < SYMBOLS && $realtime < (LAST_TX + 4 * 1100) * SAMPLE_PERIOD_NS)
            @(posedge core_clk);
        repeat (200)
            @(posedge core_clk);

        if (reports != SYMBOLS) begin
            $display("  FAIL: %0d SYMBOL_REPORT words, expected %0d", reports, SYMBOLS);
            failures++;
        end
        if (other_events != 0)
            failures++;
        if (failures == 0)
            $display("SYMBOL LATENCY PASS: %0d symbols", SYMBOLS);
        else
            $display("SYMBOL LATENCY FAIL: %0d failures in %0d symbols", failures, SYMBOLS);
        $finish;
    end

endmodule
