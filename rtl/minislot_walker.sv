// ============================================================================
// minislot_walker.sv    Symbol pacing, minislot walk and discard counts
// ============================================================================

module minislot_walker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        sample_seen_n,
    input  logic [31:0] count_gray_async,
    input  logic        grant_valid,
    output logic        grant_ready,
    input  logic [2:0]  grant_profile,
    input  logic [6:0]  grant_first_ms,
    input  logic [6:0]  grant_ms_count,
    input  logic [7:0]  grant_symbols,
    input  logic [31:0] grant_tx_count,
    input  logic        grant_page,
    input  logic [9:0]  grant_cp_len,
    input  logic [2:0]  grant_rolloff,
    input  logic [15:0] grant_ranging_int,
    input  logic [7:0]  grant_ranging_frac,
    input  logic [10:0] lead,
    output logic        walker_page_busy,
    output logic        walker_page,
    input  logic        bl_wr_valid,
    input  logic [7:0]  bl_wr_addr,
    input  logic [31:0] bl_wr_data,
    output logic        bl_wr_ready,
    output logic        bl_ram_enable,
    output logic        bl_ram_write,
    output logic [7:0]  bl_ram_addr,
    output logic [31:0] bl_ram_wdata,
    input  logic [31:0] bl_ram_rdata,
    output logic        bitload_active,
    output logic        bin_valid,
    output logic        bin_first,
    output logic        bin_last,
    output logic [9:0]  bin_index,
    output logic [1:0]  bin_kind,
    output logic [3:0]  bin_bits,
    output logic [31:0] sym_start,
    output logic [7:0]  sym_frac,
    output logic [9:0]  sym_cp_len,
    output logic [2:0]  sym_rolloff,
    output logic        sym_epoch,
    input  logic        scatter_ready_for_symbol,
    input  logic        obuf_ready,
    output logic        discard_valid,
    output logic [23:0] discard_bits,
    input  logic        discard_ready,
    output logic        walker_event_valid,
    output logic [31:0] walker_event_word,
    output logic        symbol_in_progress,
    output logic        symbol_release
);

    localparam logic [1:0] KIND_ZERO  = 2'd0;
    localparam logic [1:0] KIND_PILOT = 2'd1;
    localparam logic [1:0] KIND_DATA  = 2'd2;

    localparam logic [31:0] RESET_DONE_SAMPLE = 32'h1000_0001;
    localparam logic [3:0]  TYPE_LATE_START   = 4'h3;
    localparam logic [3:0]  TYPE_FLUSH        = 4'h8;

    typedef enum logic [3:0] {
        ST_IDLE,
        ST_SETUP,
        ST_SETTLE,
        ST_DECIDE,
        ST_WALK,
        ST_NEXT,
        ST_DROP,
        ST_FLUSH,
        ST_REPORT
    } state_t;

    // ------------------------------------------------------------------------
    // Clock gate and count crossing
    // ------------------------------------------------------------------------

    logic gated_clk;
    logic clock_enable;

    clock_gate u_clock_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    logic [31:0] count_now;
    logic        count_stale;

    // Runs on the free clock, so the count is current whenever the walker
    // wakes
    minislot_walker_count_sync u_count_sync (
        .clk              (clk),
        .rst_n            (rst_n),
        .sample_seen_n    (sample_seen_n),
        .count_gray_async (count_gray_async),
        .count_now        (count_now),
        .count_stale      (count_stale)
    );

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    state_t      state;

    logic [2:0]  profile;
    logic [6:0]  first_ms;
    logic [6:0]  ms_count;
    logic [7:0]  symbols;
    logic        page;
    logic [9:0]  cp_len;
    logic [2:0]  rolloff;
    logic [7:0]  frac;

    logic [31:0] start_count;
    logic [31:0] target;
    logic [31:0] difference;
    logic [7:0]  symbol_index;
    logic        examined;
    logic        buffer_held;

    logic [10:0] load_sum;
    logic [13:0] total;
    logic        total_known;

    logic        seen_q;
    logic        epoch;
    logic        flush_mode;
    logic [15:0] flush_count;
    logic [7:0]  flush_left;
    logic        report_step;
    logic        report_again;

    logic [6:0]  reads_skip;
    logic [6:0]  reads_left;
    logic [6:0]  read_ms;
    logic [3:0]  next_load;
    logic [3:0]  current_load;
    logic        pass_active;
    logic [6:0]  pass_ms;
    logic [6:0]  pass_left;
    logic        read_pass;
    logic        read_tag1;
    logic        read_tag2;
    logic        pass_tag1;
    logic        pass_tag2;

    // ------------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------------

    logic        sample_fall;
    logic        due;
    logic        release_ok;
    logic        discard_slot;
    logic        last_symbol;
    logic [31:0] first_start;
    logic [13:0] total_from_sum;
    logic [21:0] flush_bits;
    logic [16:0] flush_sum;
    logic        releasing;
    logic        pass_start;
    logic        pass_done;

    assign sample_fall    = seen_q && !sample_seen_n;
    assign due            = !difference[31] && (difference[30:4] != 27'd0 || difference[3:0] > 4'd8);
    assign release_ok     = !difference[31] && scatter_ready_for_symbol && !discard_valid && obuf_ready;
    assign discard_slot   = !discard_valid || discard_ready;
    assign last_symbol    = symbol_index + 8'd1 == symbols;
    assign first_start    = grant_tx_count + {{16{grant_ranging_int[15]}}, grant_ranging_int};
    assign total_from_sum = {load_sum, 3'd0} - {3'd0, load_sum};
    assign flush_bits     = flush_left * total;
    assign flush_sum      = {1'b0, flush_count} + {9'd0, flush_left};

    // The total pass runs while a grant waits for its release and is
    // abandoned at the release, because the walk then adds up the loads
    // itself. A drop or flush waits for it.
    assign releasing  = state == ST_DECIDE && !flush_mode && !count_stale && !(!examined && due) && release_ok;
    assign pass_start = !total_known && !pass_active && !releasing
                     && (state == ST_DECIDE || state == ST_DROP || (state == ST_FLUSH && flush_left != 8'd0));
    assign pass_done  = pass_active && pass_left == 7'd0 && !read_pass && !pass_tag1 && !pass_tag2;

    assign grant_ready        = state == ST_IDLE;
    assign walker_page        = page;
    assign symbol_in_progress = bin_valid;
    assign symbol_release     = bin_valid && bin_first;

    // Next bin of the walk
    logic [9:0] next_bin;
    logic       minislot_boundary;
    logic [3:0] next_bin_load;
    logic       next_bin_loaded;
    logic [2:0] pilot_position;
    logic [1:0] next_bin_kind;

    assign next_bin          = bin_index + 10'd1;
    assign minislot_boundary = bin_index[2:0] == 3'd7;
    assign next_bin_load     = minislot_boundary ? next_load : current_load;
    assign next_bin_loaded   = next_bin_load != 4'd0 && next_bin_load <= 4'd12;
    assign pilot_position    = symbol_index[0] ? 3'd4 : 3'd0;

    always_comb begin
        if (!next_bin_loaded) begin
            next_bin_kind = KIND_ZERO;
        end else if (next_bin[2:0] == pilot_position) begin
            next_bin_kind = KIND_PILOT;
        end else begin
            next_bin_kind = KIND_DATA;
        end
    end

    // Bit-loading reads run one minislot ahead in a walk and one per cycle
    // in a pass. Walk reads go first, then parser writes, then pass reads.
    // A pass therefore never holds a taken word in the parser's write
    // buffer, where a core reset would clear it.
    logic       walk_read;
    logic       pass_read;
    logic       read_request;
    logic [7:0] read_address;
    logic       read_active;
    logic [3:0] read_load;
    logic       read_loaded;

    assign walk_read    = state == ST_WALK && minislot_boundary && bin_index[9:3] >= 7'd2
                       && reads_skip == 7'd0 && reads_left != 7'd0;
    assign pass_read    = pass_active && pass_left != 7'd0 && !bl_wr_valid;
    assign read_request = walk_read || pass_read;
    assign read_address = walk_read ? {page, read_ms} : {page, pass_ms};
    assign bl_wr_ready  = !walk_read;
    assign read_active  = (bl_ram_enable && !bl_ram_write) || read_tag1 || read_tag2;
    assign read_load    = 4'(bl_ram_rdata >> {profile, 2'b00});
    assign read_loaded  = read_load != 4'd0 && read_load <= 4'd12;

    // ------------------------------------------------------------------------
    // Bit-loading memory port
    // ------------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bl_ram_enable <= 1'b0;
            bl_ram_write  <= 1'b0;
            read_pass     <= 1'b0;
            read_tag1     <= 1'b0;
            read_tag2     <= 1'b0;
            pass_tag1     <= 1'b0;
            pass_tag2     <= 1'b0;
        end else begin
            bl_ram_enable <= read_request || bl_wr_valid;
            bl_ram_write  <= !read_request && bl_wr_valid;
            read_pass     <= pass_read && !walk_read;
            read_tag1     <= bl_ram_enable && !bl_ram_write;
            read_tag2     <= read_tag1;
            pass_tag1     <= read_pass;
            pass_tag2     <= pass_tag1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (read_request) begin
            bl_ram_addr <= read_address;
        end else if (bl_wr_valid) begin
            bl_ram_addr  <= bl_wr_addr;
            bl_ram_wdata <= bl_wr_data;
        end
    end

    // The macro samples its pins one edge after the port registers and the
    // capture register takes the data one edge later
    assign bitload_active = bl_ram_enable || read_tag1;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= ST_IDLE;
            profile            <= 3'd0;
            first_ms           <= 7'd0;
            ms_count           <= 7'd0;
            symbols            <= 8'd0;
            page               <= 1'b0;
            cp_len             <= 10'd0;
            rolloff            <= 3'd0;
            frac               <= 8'd0;
            start_count        <= 32'd0;
            target             <= 32'd0;
            difference         <= 32'd0;
            symbol_index       <= 8'd0;
            examined           <= 1'b0;
            buffer_held        <= 1'b0;
            load_sum           <= 11'd0;
            total              <= 14'd0;
            total_known        <= 1'b0;
            walker_page_busy   <= 1'b0;
            seen_q             <= 1'b1;
            epoch              <= 1'b0;
            flush_mode         <= 1'b0;
            flush_count        <= 16'd0;
            flush_left         <= 8'd0;
            report_step        <= 1'b0;
            report_again       <= 1'b0;
            reads_skip         <= 7'd0;
            reads_left         <= 7'd0;
            read_ms            <= 7'd0;
            next_load          <= 4'd0;
            current_load       <= 4'd0;
            pass_active        <= 1'b0;
            pass_ms            <= 7'd0;
            pass_left          <= 7'd0;
            bin_valid          <= 1'b0;
            bin_first          <= 1'b0;
            bin_last           <= 1'b0;
            bin_index          <= 10'd0;
            bin_kind           <= KIND_ZERO;
            bin_bits           <= 4'd0;
            sym_start          <= 32'd0;
            sym_frac           <= 8'd0;
            sym_cp_len         <= 10'd0;
            sym_rolloff        <= 3'd0;
            sym_epoch          <= 1'b0;
            discard_valid      <= 1'b0;
            discard_bits       <= 24'd0;
            walker_event_valid <= 1'b0;
            walker_event_word  <= 32'd0;
        end else begin
            difference         <= count_now - target;
            walker_event_valid <= 1'b0;
            seen_q             <= sample_seen_n;

            if (discard_ready) begin
                discard_valid <= 1'b0;
            end

            // Sample-domain reset
            if (sample_fall) begin
                epoch      <= ~epoch;
                flush_mode <= 1'b1;
            end

            // Loads for the walk and totals
            if (read_tag2 && state == ST_WALK && !pass_tag2) begin
                next_load <= read_load;
            end

            if (read_tag2 && !total_known && (pass_tag2 ? pass_active : state == ST_WALK)) begin
                load_sum <= load_sum + (read_loaded ? 11'(read_load) : 11'd0);
            end

            // Total pass
            if (pass_start) begin
                pass_active <= 1'b1;
                pass_ms     <= first_ms;
                pass_left   <= ms_count;
                load_sum    <= 11'd0;
            end else if (pass_read) begin
                pass_ms   <= pass_ms + 7'd1;
                pass_left <= pass_left - 7'd1;
            end

            if (pass_done) begin
                pass_active <= 1'b0;
                total       <= total_from_sum;
                total_known <= 1'b1;
            end

            case (state)
                ST_IDLE: begin
                    if (grant_valid) begin
                        profile          <= grant_profile;
                        first_ms         <= grant_first_ms;
                        ms_count         <= grant_ms_count;
                        symbols          <= grant_symbols;
                        page             <= grant_page;
                        cp_len           <= grant_cp_len;
                        rolloff          <= grant_rolloff;
                        frac             <= grant_ranging_frac;
                        start_count      <= first_start;
                        symbol_index     <= 8'd0;
                        total_known      <= 1'b0;
                        load_sum         <= 11'd0;
                        pass_active      <= 1'b0;
                        walker_page_busy <= 1'b1;
                        state            <= ST_SETUP;
                    end else if (flush_mode && sample_seen_n) begin
                        report_step <= 1'b0;
                        state       <= ST_REPORT;
                    end
                end

                ST_SETUP: begin
                    if (flush_mode) begin
                        flush_left <= symbols - symbol_index;
                        state      <= ST_FLUSH;
                    end else begin
                        // The grant's symbol after one held for a buffer half
                        // skips the due check, because the hold made it late
                        target      <= start_count - {21'd0, lead};
                        examined    <= buffer_held;
                        buffer_held <= 1'b0;
                        state       <= ST_SETTLE;
                    end
                end

                ST_SETTLE: begin
                    state <= ST_DECIDE;
                end

                ST_DECIDE: begin
                    if (flush_mode) begin
                        flush_left <= symbols - symbol_index;
                        state      <= ST_FLUSH;
                    end else if (!count_stale) begin
                        examined <= 1'b1;
                        if (examined && !difference[31] && !obuf_ready) begin
                            buffer_held <= 1'b1;
                        end
                        if (!examined && due) begin
                            walker_event_valid <= 1'b1;
                            walker_event_word  <= {TYPE_LATE_START, 4'd0, symbol_index, start_count[15:0]};
                            state              <= ST_DROP;
                        end else if (release_ok) begin
                            bin_valid    <= 1'b1;
                            bin_first    <= 1'b1;
                            bin_last     <= 1'b0;
                            bin_index    <= 10'd0;
                            bin_kind     <= KIND_ZERO;
                            bin_bits     <= 4'd0;
                            sym_start    <= start_count;
                            sym_frac     <= frac;
                            sym_cp_len   <= cp_len;
                            sym_rolloff  <= rolloff;
                            sym_epoch    <= epoch;
                            reads_skip   <= first_ms;
                            reads_left   <= ms_count;
                            read_ms      <= first_ms;
                            next_load    <= 4'd0;
                            current_load <= 4'd0;
                            state        <= ST_WALK;
                            if (!total_known) begin
                                pass_active <= 1'b0;
                                load_sum    <= 11'd0;
                            end
                        end
                    end
                end

                ST_WALK: begin
                    bin_first <= 1'b0;
                    bin_index <= next_bin;
                    bin_last  <= next_bin == 10'd1023;
                    bin_kind  <= next_bin_kind;
                    bin_bits  <= next_bin_load;

                    if (minislot_boundary) begin
                        current_load <= next_load;
                        next_load    <= 4'd0;
                        if (bin_index[9:3] >= 7'd2) begin
                            if (reads_skip != 7'd0) begin
                                reads_skip <= reads_skip - 7'd1;
                            end else if (reads_left != 7'd0) begin
                                reads_left <= reads_left - 7'd1;
                                read_ms    <= read_ms + 7'd1;
                            end
                        end
                    end

                    if (bin_last) begin
                        bin_valid <= 1'b0;
                        bin_kind  <= KIND_ZERO;
                        if (!total_known) begin
                            total       <= total_from_sum;
                            total_known <= 1'b1;
                        end
                        state <= ST_NEXT;
                    end
                end

                ST_NEXT: begin
                    if (last_symbol) begin
                        walker_page_busy <= 1'b0;
                        buffer_held      <= 1'b0;
                        state            <= ST_IDLE;
                    end else begin
                        symbol_index <= symbol_index + 8'd1;
                        start_count  <= start_count + 32'd1024 + {22'd0, cp_len};
                        state        <= ST_SETUP;
                    end
                end

                ST_DROP: begin
                    if (total_known && discard_slot) begin
                        if (total != 14'd0) begin
                            discard_valid <= 1'b1;
                            discard_bits  <= {10'd0, total};
                        end
                        state <= ST_NEXT;
                    end
                end

                ST_FLUSH: begin
                    if (flush_left == 8'd0) begin
                        walker_page_busy <= 1'b0;
                        state            <= ST_IDLE;
                    end else if (total_known && discard_slot) begin
                        flush_count <= flush_sum[16] ? 16'hffff : flush_sum[15:0];
                        if (total != 14'd0) begin
                            discard_valid <= 1'b1;
                            discard_bits  <= {2'd0, flush_bits};
                        end
                        walker_page_busy <= 1'b0;
                        state            <= ST_IDLE;
                    end
                end

                // A sample reset that falls while RESET_DONE is queued gets
                // its own report, so the FLUSH step keeps the flush mode.
                ST_REPORT: begin
                    walker_event_valid <= 1'b1;
                    if (!report_step) begin
                        walker_event_word <= RESET_DONE_SAMPLE;
                        report_step       <= 1'b1;
                        report_again      <= sample_fall;
                        if (flush_count == 16'd0) begin
                            flush_mode <= sample_fall;
                            state      <= ST_IDLE;
                        end
                    end else begin
                        walker_event_word <= {TYPE_FLUSH, 12'd0, flush_count};
                        flush_count       <= 16'd0;
                        flush_mode        <= sample_fall || report_again;
                        state             <= ST_IDLE;
                    end
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Clock enable
    // ------------------------------------------------------------------------

    assign clock_enable = state != ST_IDLE
                       || grant_valid
                       || bl_wr_valid
                       || sample_seen_n != seen_q
                       || (flush_mode && sample_seen_n)
                       || bl_ram_enable
                       || read_active
                       || discard_valid
                       || walker_event_valid
                       || bin_valid;

endmodule
