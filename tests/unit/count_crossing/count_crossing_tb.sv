// ============================================================================
// count_crossing_tb.sv    Mixed Gray count during a COUNT_SET
// ============================================================================

`timescale 1ns / 1ps

module count_crossing_tb;

    localparam real CORE_PERIOD_NS   = 13.333;
    localparam real SAMPLE_PERIOD_NS = 19.531;

    // Counts of the worked case
    localparam logic [31:0] PREPARE_COUNT = 32'd999_000;
    localparam logic [31:0] OLD_COUNT     = 32'd1_000_000;
    localparam logic [31:0] NEW_COUNT     = 32'd999_500;
    localparam logic [31:0] TX_COUNT      = 32'd1_001_748;
    localparam logic [31:0] LEAD          = 32'd1_448;
    localparam logic [31:0] RELEASE_COUNT = TX_COUNT - LEAD;
    localparam int          MIXED_BIT     = 8;

    // A SYMBOL_REPORT follows its release by more than the 1,061 core cycles
    // (724 samples) to the first IFFT output
    localparam logic [31:0] REPORT_DELAY = 32'd724;

    // Idle core cycles from the COUNT_SET payload to the GRANT header, or -1
    // for a grant already waiting
    localparam int TRIALS = 14;

    int grant_delay [TRIALS] = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14};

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
    // Core copy of the count
    // ========================================================================

    // The synchronized Gray count is the one internal signal used: it is read
    // for pacing the stimulus and forced for one cycle in each trial.
    wire [31:0] count_gray = dut.u_minislot_walker.u_count_sync.count_gray;

    function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
        logic [31:0] value;
        value[31] = gray[31];
        for (int i = 30; i >= 0; i--)
            value[i] = value[i + 1] ^ gray[i];
        return value;
    endfunction

    function automatic bit reached(input logic [31:0] count, input logic [31:0] target);
        logic [31:0] difference;
        difference = count - target;
        return !difference[31];
    endfunction

    logic [31:0] view = '0;
    logic [31:0] view_gray = '0;

    // A load shows as a jump of the copy. When armed, bit MIXED_BIT of the
    // new count arrives one cycle before the others, and the forced value
    // holds for exactly one rising edge of the core clock.
    bit          jumped = 1'b0;
    logic [31:0] jump_from;
    bit          mix_armed = 1'b0;
    logic [31:0] mix_old;
    logic [31:0] mix_new;
    logic [31:0] mix_value;

    always @(posedge core_clk) begin
        #1;
        if (count_gray != view_gray && gray_to_binary(count_gray) != view + 32'd1) begin
            jump_from = view;
            if (mix_armed) begin
                mix_old   = view_gray;
                mix_new   = count_gray;
                mix_value = (view_gray & ~(32'd1 << MIXED_BIT)) | (count_gray & (32'd1 << MIXED_BIT));
                force dut.u_minislot_walker.u_count_sync.count_gray = mix_value;
                mix_armed = 1'b0;
                @(posedge core_clk);
                #1;
                release dut.u_minislot_walker.u_count_sync.count_gray;
            end
            jumped = 1'b1;
        end
        view_gray = count_gray;
        view      = gray_to_binary(count_gray);
    end

    // ========================================================================
    // Streams and status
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

    task automatic idle_cycles(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #1;
    endtask

    task automatic wait_count(input logic [31:0] target);
        while (!reached(view, target))
            @(posedge core_clk);
        #2;
    endtask

    bit cb_fire;

    always @(negedge core_clk)
        cb_fire = cb_valid && cb_ready;

    always @(posedge core_clk) begin
        #1;
        if (cb_fire)
            cb_data = {$urandom, $urandom};
    end

    int          late_starts = 0;
    int          output_drops = 0;
    int          underruns = 0;
    int          reports = 0;
    logic [31:0] report_view = '0;
    bit          resets_done = 1'b0;

    always @(negedge core_clk) begin
        if (sts_valid && sts_ready) begin
            case (sts_data[31:28])
                4'h1: resets_done = 1'b1;
                4'h3: begin
                    late_starts++;
                    $display("  status %08h LATE_START at core count %0d", sts_data, view);
                end
                4'h4: begin
                    output_drops++;
                    $display("  status %08h OUTPUT_DROP at core count %0d", sts_data, view);
                end
                4'h5: begin
                    underruns++;
                    $display("  status %08h CB_UNDERRUN at core count %0d", sts_data, view);
                end
                4'h9: begin
                    reports++;
                    report_view = view;
                end
                default: ;
            endcase
        end
    end

    int symbols_sent = 0;

    always @(posedge sample_clk)
        if (tx_sym === 1'b1)
            symbols_sent++;

    // ========================================================================
    // Trials
    // ========================================================================

    localparam logic [31:0] GRANT_HEADER = (32'h6 << 28) | (32'd10 << 11) | (32'd1 << 3);

    int          failures = 0;
    logic [31:0] load_lag;
    logic [31:0] header_view;
    logic [31:0] mixed_count;

    task automatic count_set(input logic [31:0] value);
        send(32'h1000_0004);
        send(value);
    endtask

    task automatic trial(input int index, input int delay);
        int    late_before;
        int    drops_before;
        int    underruns_before;
        int    reports_before;
        int    sent_before;
        bit    failed;
        string grant_text;

        late_before      = late_starts;
        drops_before     = output_drops;
        underruns_before = underruns;
        reports_before   = reports;
        sent_before      = symbols_sent;
        failed           = 1'b0;

        // Counter set below the worked case, and the load delay measured
        header_view = view;
        jumped      = 1'b0;
        count_set(PREPARE_COUNT);
        while (!jumped)
            @(posedge core_clk);
        load_lag = jump_from - header_view;
        wait_count(PREPARE_COUNT + 32'd200);

        if (delay < 0)
            send_grant();

        // COUNT_SET 999,500 timed to land at 1,000,000
        wait_count(OLD_COUNT - load_lag);
        jumped    = 1'b0;
        mix_armed = 1'b1;
        count_set(NEW_COUNT);
        if (delay >= 0) begin
            idle_cycles(delay);
            send_grant();
        end
        while (!jumped)
            @(posedge core_clk);
        mixed_count = gray_to_binary(mix_value);
        if (delay < 0)
            grant_text = "grant waiting";
        else if (delay == 1)
            grant_text = "grant 1 cycle after the COUNT_SET";
        else
            grant_text = $sformatf("grant %0d cycles after the COUNT_SET", delay);
        $display("trial %0d, %s: core count %0d, then %0d for one cycle, then %0d", index, grant_text,
                 gray_to_binary(mix_old), mixed_count, gray_to_binary(mix_new));
        if (mixed_count - RELEASE_COUNT > 32'h7FFF_FFFF || mixed_count - RELEASE_COUNT <= 32'd8) begin
            $display("  stimulus error: the mixed count %0d does not read as due", mixed_count);
            failed = 1'b1;
        end

        // The symbol and the quiet time after it
        wait_count(TX_COUNT + 32'd1300);

        if (late_starts != late_before) begin
            $display("  FAIL: LATE_START for a symbol on time");
            failed = 1'b1;
        end
        if (output_drops != drops_before || underruns != underruns_before) begin
            $display("  FAIL: OUTPUT_DROP or CB_UNDERRUN");
            failed = 1'b1;
        end
        if (symbols_sent != sent_before + 1) begin
            $display("  FAIL: %0d symbols sent, expected 1", symbols_sent - sent_before);
            failed = 1'b1;
        end
        if (reports != reports_before + 1) begin
            $display("  FAIL: %0d SYMBOL_REPORT words, expected 1", reports - reports_before);
            failed = 1'b1;
        end
        else if (!reached(report_view, RELEASE_COUNT + REPORT_DELAY)) begin
            $display("  FAIL: SYMBOL_REPORT at core count %0d, so the symbol was released before %0d",
                     report_view, report_view - REPORT_DELAY);
            failed = 1'b1;
        end
        if (failed)
            failures++;
        else
            $display("  symbol sent, SYMBOL_REPORT at core count %0d", report_view);
    endtask

    task automatic send_grant();
        send(GRANT_HEADER);
        send(TX_COUNT);
    endtask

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

        // SYMBOL_REPORT on, unit coefficients, loading 4 on minislots 0 to 9
        send(32'h1000_0005);
        send(32'd1);
        send((32'h3 << 28) | (32'd1024 << 10));
        repeat (1024)
            send(32'h4000_0000);
        send((32'h4 << 28) | (32'd10 << 7));
        repeat (10)
            send(32'h4444_4444);
        send(32'h5000_0000);

        for (int index = 0; index < TRIALS; index++)
            trial(index, grant_delay[index]);

        if (failures == 0)
            $display("COUNT CROSSING PASS: %0d trials", TRIALS);
        else
            $display("COUNT CROSSING FAIL: %0d of %0d trials", failures, TRIALS);
        $finish;
    end

    initial begin
        #(20ms);
        $display("COUNT CROSSING FAIL: time-out");
        $finish;
    end

endmodule
