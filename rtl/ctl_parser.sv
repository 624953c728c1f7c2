// ============================================================================
// ctl_parser.sv    Control packet parser, registers and status
// ============================================================================

module ctl_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [31:0] ctl_data,
    input  logic        ctl_valid,
    output logic        ctl_ready,
    output logic [31:0] sts_data,
    output logic        sts_valid,
    input  logic        sts_ready,
    output logic        grant_valid,
    input  logic        grant_ready,
    output logic [2:0]  grant_profile,
    output logic [6:0]  grant_first_ms,
    output logic [6:0]  grant_ms_count,
    output logic [7:0]  grant_symbols,
    output logic [31:0] grant_tx_count,
    output logic        grant_page,
    output logic [9:0]  grant_cp_len,
    output logic [2:0]  grant_rolloff,
    output logic [15:0] grant_ranging_int,
    output logic [7:0]  grant_ranging_frac,
    output logic [10:0] lead,
    output logic        report_enable,
    input  logic        walker_page_busy,
    input  logic        walker_page,
    input  logic        symbol_in_progress,
    output logic        bl_wr_valid,
    output logic [7:0]  bl_wr_addr,
    output logic [31:0] bl_wr_data,
    input  logic        bl_wr_ready,
    output logic        coef_wr_valid,
    output logic [9:0]  coef_wr_bin,
    output logic [31:0] coef_wr_data,
    input  logic        coef_wr_ready,
    output logic        count_set_req,
    output logic [31:0] count_set_value,
    input  logic        count_set_ack_async,
    input  logic        out_event_req_async,
    input  logic [31:0] out_event_word_async,
    output logic        out_event_ack,
    input  logic        walker_event_valid,
    input  logic [31:0] walker_event_word,
    input  logic        scatter_event_valid,
    input  logic [31:0] scatter_event_word,
    input  logic        window_event_valid,
    input  logic [31:0] window_event_word,
    input  logic        sample_seen_n
);

    localparam logic [3:0] OP_WRITE_REG     = 4'h1;
    localparam logic [3:0] OP_READ_REG      = 4'h2;
    localparam logic [3:0] OP_COEF_WRITE    = 4'h3;
    localparam logic [3:0] OP_BITLOAD_WRITE = 4'h4;
    localparam logic [3:0] OP_PAGE_SWAP     = 4'h5;
    localparam logic [3:0] OP_GRANT         = 4'h6;

    localparam logic [3:0] REG_LEAD      = 4'h0;
    localparam logic [3:0] REG_CP_LEN    = 4'h1;
    localparam logic [3:0] REG_ROLLOFF   = 4'h2;
    localparam logic [3:0] REG_RANGING   = 4'h3;
    localparam logic [3:0] REG_COUNT_SET = 4'h4;
    localparam logic [3:0] REG_CONTROL   = 4'h5;
    localparam logic [3:0] REG_STATE     = 4'h6;

    localparam logic [3:0] TYPE_READ_DATA  = 4'h2;
    localparam logic [3:0] TYPE_BAD_PACKET = 4'h6;

    // ------------------------------------------------------------------------
    // Clock gate and synchronizers
    // ------------------------------------------------------------------------

    logic gated_clk;
    logic clock_enable;
    logic status_busy;

    clock_gate #(
        .TERMS (3)
    ) u_clock_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    ({clock_enable, ctl_valid, status_busy}),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    logic count_set_ack;
    logic out_event_req;

    sync_2ff u_count_set_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (count_set_ack_async),
        .q     (count_set_ack)
    );

    sync_2ff u_out_event_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (out_event_req_async),
        .q     (out_event_req)
    );

    // ------------------------------------------------------------------------
    // Word acceptance
    // ------------------------------------------------------------------------

    logic        started;
    logic        accept;
    logic        header_accept;
    logic        payload_accept;
    logic        in_packet;
    logic [10:0] remaining;
    logic [3:0]  packet_op;
    logic [31:0] header;
    logic        write_ok;
    logic [9:0]  coef_bin;
    logic [6:0]  bitload_ms;
    logic        active_page;
    logic        free_pending;

    logic [3:0]  data_op;
    logic [10:0] coef_count;
    logic [7:0]  bitload_count;
    logic        coef_count_ok;
    logic        bitload_count_ok;
    logic [10:0] payload_length;

    assign accept         = ctl_valid && ctl_ready;
    assign header_accept  = accept && !in_packet;
    assign payload_accept = accept && in_packet;

    // Header fields straight from the port
    assign data_op          = ctl_data[31:28];
    assign coef_count       = ctl_data[20:10];
    assign bitload_count    = ctl_data[14:7];
    assign coef_count_ok    = coef_count != 11'd0 && !(coef_count[10] && coef_count[9:0] != 10'd0);
    assign bitload_count_ok = bitload_count != 8'd0 && !(bitload_count[7] && bitload_count[6:0] != 7'd0);

    always_comb begin
        case (data_op)
            OP_WRITE_REG:     payload_length = 11'd1;
            OP_GRANT:         payload_length = 11'd1;
            OP_COEF_WRITE:    payload_length = coef_count;
            OP_BITLOAD_WRITE: payload_length = {3'd0, bitload_count};
            default:          payload_length = 11'd0;
        endcase
    end

    // Packet context loads from the bus between packets, so that the late
    // ctl_valid reaches only the packet state and the counters
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            started    <= 1'b0;
            in_packet  <= 1'b0;
            remaining  <= 11'd0;
            packet_op  <= 4'd0;
            header     <= 32'd0;
            write_ok   <= 1'b0;
            coef_bin   <= 10'd0;
            bitload_ms <= 7'd0;
        end else begin
            started <= 1'b1;

            if (header_accept) begin
                in_packet <= payload_length != 11'd0;
            end else if (payload_accept) begin
                in_packet <= remaining != 11'd1;
            end

            if (!in_packet) begin
                remaining  <= payload_length;
                packet_op  <= data_op;
                header     <= ctl_data;
                write_ok   <= (data_op == OP_COEF_WRITE) ? coef_count_ok : bitload_count_ok;
                coef_bin   <= ctl_data[9:0];
                bitload_ms <= ctl_data[6:0];
            end else if (payload_accept) begin
                remaining <= remaining - 11'd1;
                if (packet_op == OP_COEF_WRITE) begin
                    coef_bin <= coef_bin + 10'd1;
                end
                if (packet_op == OP_BITLOAD_WRITE) begin
                    bitload_ms <= bitload_ms + 7'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Memory write buffers
    // ------------------------------------------------------------------------

    logic coef_push;
    logic bitload_push;
    logic coef_room_next;
    logic bitload_room_next;
    logic coef_busy;
    logic bitload_busy;

    assign coef_push    = payload_accept && packet_op == OP_COEF_WRITE && write_ok;
    assign bitload_push = payload_accept && packet_op == OP_BITLOAD_WRITE && write_ok;

    ctl_parser_write_buffer #(
        .WIDTH (42)
    ) u_coef_buffer (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .push      (coef_push),
        .push_data ({coef_bin, ctl_data}),
        .out_valid (coef_wr_valid),
        .out_data  ({coef_wr_bin, coef_wr_data}),
        .out_ready (coef_wr_ready),
        .room_next (coef_room_next),
        .busy      (coef_busy)
    );

    // Bit loading is written to the shadow page only
    ctl_parser_write_buffer #(
        .WIDTH (40)
    ) u_bitload_buffer (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .push      (bitload_push),
        .push_data ({~active_page, bitload_ms, ctl_data}),
        .out_valid (bl_wr_valid),
        .out_data  ({bl_wr_addr, bl_wr_data}),
        .out_ready (bl_wr_ready),
        .room_next (bitload_room_next),
        .busy      (bitload_busy)
    );

    // ------------------------------------------------------------------------
    // Packet actions, one cycle after acceptance
    // ------------------------------------------------------------------------

    logic        header_pending;
    logic        payload_pending;
    logic [31:0] payload;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_pending  <= 1'b0;
            payload_pending <= 1'b0;
            payload         <= 32'd0;
        end else begin
            header_pending  <= header_accept;
            payload_pending <= payload_accept && (packet_op == OP_WRITE_REG || packet_op == OP_GRANT);
            if (in_packet) begin
                payload <= ctl_data;
            end
        end
    end

    logic [3:0]  header_op;
    logic [3:0]  register_address;
    logic        write_reg_payload;
    logic        grant_payload;

    assign header_op         = header[31:28];
    assign register_address  = header[3:0];
    assign write_reg_payload = payload_pending && packet_op == OP_WRITE_REG;
    assign grant_payload     = payload_pending && packet_op == OP_GRANT;

    // Registers
    logic [10:0] lead_reg;
    logic [9:0]  cp_len_reg;
    logic [2:0]  rolloff_reg;
    logic [23:0] ranging_reg;
    logic        control_reg;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_reg    <= 11'd1448;
            cp_len_reg  <= 10'd48;
            rolloff_reg <= 3'd2;
            ranging_reg <= 24'd0;
            control_reg <= 1'b0;
        end else if (write_reg_payload) begin
            case (register_address)
                REG_LEAD:    lead_reg    <= payload[10:0];
                REG_CP_LEN:  cp_len_reg  <= payload[9:0];
                REG_ROLLOFF: rolloff_reg <= payload[2:0];
                REG_RANGING: ranging_reg <= payload[23:0];
                REG_CONTROL: control_reg <= payload[0];
                default:     ;
            endcase
        end
    end

    assign lead          = lead_reg;
    assign report_enable = control_reg;

    // Effective prefix and roll-off
    logic [9:0] cp_len_effective;
    logic [2:0] rolloff_effective;
    logic       rolloff_too_long;

    always_comb begin
        if (cp_len_reg < 10'd48) begin
            cp_len_effective = 10'd48;
        end else if (cp_len_reg > 10'd512) begin
            cp_len_effective = 10'd512;
        end else begin
            cp_len_effective = cp_len_reg;
        end
    end

    assign rolloff_effective = (rolloff_reg > 3'd4) ? 3'd4 : rolloff_reg;

    always_comb begin
        case (rolloff_effective)
            3'd3:    rolloff_too_long = cp_len_effective < 10'd64;
            3'd4:    rolloff_too_long = cp_len_effective < 10'd128;
            default: rolloff_too_long = 1'b0;
        endcase
    end

    // Header checks
    logic [7:0] grant_end;
    logic       grant_bad;
    logic       header_bad;
    logic       grant_ok;

    assign grant_end = {1'b0, header[24:18]} + {1'b0, header[17:11]};
    assign grant_bad = header[17:11] == 7'd0
                    || grant_end > 8'd120
                    || header[10:3] == 8'd0
                    || rolloff_too_long;

    always_comb begin
        case (header_op)
            OP_WRITE_REG:     header_bad = 1'b0;
            OP_READ_REG:      header_bad = 1'b0;
            OP_COEF_WRITE:    header_bad = !write_ok;
            OP_BITLOAD_WRITE: header_bad = !write_ok;
            OP_PAGE_SWAP:     header_bad = 1'b0;
            OP_GRANT:         header_bad = grant_bad;
            default:          header_bad = 1'b1;
        endcase
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_ok <= 1'b0;
        end else if (header_pending) begin
            grant_ok <= !grant_bad;
        end
    end

    // ------------------------------------------------------------------------
    // Grant queue
    // ------------------------------------------------------------------------

    localparam int GRANT_WIDTH = 95;

    logic                   grant_push;
    logic                   grant_pop;
    logic [GRANT_WIDTH-1:0] grant_entry;
    logic [GRANT_WIDTH-1:0] grant_head;
    logic [2:0]             grant_count;
    logic [1:0]             page_used;

    assign grant_push = grant_payload && grant_ok;
    assign grant_pop  = grant_valid && grant_ready;

    // Prefix, roll-off, ranging and page are latched here
    assign grant_entry = {
        header[27:25],
        header[24:18],
        header[17:11],
        header[10:3],
        payload,
        cp_len_effective,
        rolloff_effective,
        ranging_reg,
        active_page
    };

    ctl_parser_grant_queue #(
        .WIDTH    (GRANT_WIDTH),
        .PAGE_BIT (0)
    ) u_grant_queue (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .push       (grant_push),
        .push_entry (grant_entry),
        .pop        (grant_pop),
        .head_valid (grant_valid),
        .head_entry (grant_head),
        .count      (grant_count),
        .page_used  (page_used)
    );

    assign {
        grant_profile,
        grant_first_ms,
        grant_ms_count,
        grant_symbols,
        grant_tx_count,
        grant_cp_len,
        grant_rolloff,
        grant_ranging_int,
        grant_ranging_frac,
        grant_page
    } = grant_head;

    // ------------------------------------------------------------------------
    // Bit-loading pages
    // ------------------------------------------------------------------------

    logic swap_accept;
    logic shadow_page;
    logic shadow_in_use;
    logic page_free_event;

    assign swap_accept     = header_accept && data_op == OP_PAGE_SWAP;
    assign shadow_page     = ~active_page;
    assign shadow_in_use   = page_used[shadow_page] || (walker_page_busy && walker_page == shadow_page);
    assign page_free_event = free_pending && !shadow_in_use;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_page  <= 1'b0;
            free_pending <= 1'b0;
        end else begin
            if (swap_accept) begin
                active_page  <= ~active_page;
                free_pending <= 1'b1;
            end else if (page_free_event) begin
                free_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counter load handshake
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        LOAD_IDLE,
        LOAD_WAIT,
        LOAD_REQUEST,
        LOAD_RELEASE
    } load_state_t;

    load_state_t load_state;
    logic        count_set_start;
    logic        count_set_busy;
    logic        receiver_idle;

    assign count_set_start = write_reg_payload && register_address == REG_COUNT_SET;
    assign count_set_busy  = load_state != LOAD_IDLE;
    assign receiver_idle   = !count_set_ack && sample_seen_n;

    // A request is raised only once the previous acknowledge has fallen and
    // the receiver is out of reset. A COUNT_SET taken just after a core reset,
    // which ends the handshake on this side only, or just as a sample reset
    // starts waits in LOAD_WAIT for both. A request still unanswered when the
    // sample domain resets is withdrawn, because the receiver is held in
    // reset for as long as sample_seen_n is low.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_state    <= LOAD_IDLE;
            count_set_req <= 1'b0;
        end else begin
            case (load_state)
                LOAD_IDLE: begin
                    if (count_set_start && receiver_idle) begin
                        load_state    <= LOAD_REQUEST;
                        count_set_req <= 1'b1;
                    end else if (count_set_start) begin
                        load_state <= LOAD_WAIT;
                    end
                end
                LOAD_WAIT: begin
                    if (receiver_idle) begin
                        load_state    <= LOAD_REQUEST;
                        count_set_req <= 1'b1;
                    end
                end
                LOAD_REQUEST: begin
                    if (count_set_ack || !sample_seen_n) begin
                        load_state    <= LOAD_RELEASE;
                        count_set_req <= 1'b0;
                    end
                end
                default: begin
                    if (!count_set_ack) begin
                        load_state <= LOAD_IDLE;
                    end
                end
            endcase
        end
    end

    // The value has no reset, so that a request which the sample domain has
    // already taken in still loads this value when a core reset cuts it
    always_ff @(posedge gated_clk) begin
        if (count_set_start) begin
            count_set_value <= payload;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Because ctl_ready is a register, a header that may have to wait is
    // first seen with ctl_ready low and is taken one cycle later when its own
    // hold is clear. No hold below can be set again without a new word, except
    // by a sample-domain reset, which opens the clock gate to lower ctl_ready.
    logic       queue_hold;
    logic       page_hold;
    logic       swap_hold;
    logic       count_set_hold;
    logic       any_hold;
    logic       data_blocked;
    logic       next_in_packet;
    logic [3:0] next_op;
    logic       next_write_ok;
    logic       payload_room;
    logic       ready_next;
    logic [2:0] grants_committed;

    assign grants_committed = grant_count
                            + 3'(grant_push)
                            + 3'(payload_accept && packet_op == OP_GRANT);

    assign queue_hold     = grants_committed >= 3'd4;
    assign page_hold      = free_pending || swap_accept;
    assign swap_hold      = bitload_busy || bitload_push;
    assign count_set_hold = count_set_busy
                         || count_set_start
                         || (payload_accept && packet_op == OP_WRITE_REG && register_address == REG_COUNT_SET)
                         || !sample_seen_n;
    assign any_hold       = queue_hold || page_hold || swap_hold || count_set_hold;

    always_comb begin
        case (data_op)
            OP_GRANT:         data_blocked = queue_hold;
            OP_BITLOAD_WRITE: data_blocked = page_hold;
            OP_PAGE_SWAP:     data_blocked = swap_hold;
            OP_WRITE_REG:     data_blocked = count_set_hold && ctl_data[3:0] == REG_COUNT_SET;
            default:          data_blocked = 1'b0;
        endcase
    end

    assign next_in_packet = header_accept  ? payload_length != 11'd0
                          : payload_accept ? remaining != 11'd1
                          : in_packet;
    assign next_op        = header_accept ? data_op : packet_op;
    assign next_write_ok  = header_accept ? ((data_op == OP_COEF_WRITE) ? coef_count_ok : bitload_count_ok)
                          : write_ok;

    always_comb begin
        if (next_op == OP_COEF_WRITE && next_write_ok) begin
            payload_room = coef_room_next;
        end else if (next_op == OP_BITLOAD_WRITE && next_write_ok) begin
            payload_room = bitload_room_next;
        end else begin
            payload_room = 1'b1;
        end
    end

    always_comb begin
        if (next_in_packet) begin
            ready_next = payload_room;
        end else begin
            ready_next = !any_hold || (ctl_valid && !ctl_ready && !data_blocked);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_ready <= 1'b0;
        end else begin
            ctl_ready <= ready_next;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    logic [23:0] read_value;
    logic        packet_event_valid;
    logic [31:0] packet_event_word;
    logic [5:0]  state_value;

    assign state_value = {symbol_in_progress, grant_count, shadow_in_use, active_page};

    always_comb begin
        case (register_address)
            REG_LEAD:    read_value = {13'd0, lead_reg};
            REG_CP_LEN:  read_value = {14'd0, cp_len_reg};
            REG_ROLLOFF: read_value = {21'd0, rolloff_reg};
            REG_RANGING: read_value = ranging_reg;
            REG_CONTROL: read_value = {23'd0, control_reg};
            REG_STATE:   read_value = {18'd0, state_value};
            default:     read_value = 24'd0;
        endcase
    end

    assign packet_event_valid = header_pending && (header_bad || header_op == OP_READ_REG);
    assign packet_event_word  = header_bad ? {TYPE_BAD_PACKET, header_op, header[23:0]}
                                           : {TYPE_READ_DATA, register_address, read_value};

    // Output drop receiver
    logic output_event_valid;

    assign output_event_valid = out_event_req && !out_event_ack;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_event_ack <= 1'b0;
        end else begin
            out_event_ack <= out_event_req;
        end
    end


    ctl_parser_status_queue u_status_queue (
        .clk                 (gated_clk),
        .rst_n               (rst_n),
        .packet_event_valid  (packet_event_valid),
        .packet_event_word   (packet_event_word),
        .walker_event_valid  (walker_event_valid),
        .walker_event_word   (walker_event_word),
        .output_event_valid  (output_event_valid),
        .output_event_word   (out_event_word_async),
        .scatter_event_valid (scatter_event_valid),
        .scatter_event_word  (scatter_event_word),
        .page_free_valid     (page_free_event),
        .page_free_page      (shadow_page),
        .window_event_valid  (window_event_valid),
        .window_event_word   (window_event_word),
        .sts_data            (sts_data),
        .sts_valid           (sts_valid),
        .sts_ready           (sts_ready),
        .busy                (status_busy)
    );

    // ------------------------------------------------------------------------
    // Clock enable
    // ------------------------------------------------------------------------

    // ctl_valid and the status queue's busy, which holds sts_ready, join at
    // the gate itself, since the MAC drives both late in the cycle
    assign clock_enable = !started
                       || header_pending
                       || payload_pending
                       || coef_busy
                       || bitload_busy
                       || count_set_busy
                       || (!sample_seen_n && ctl_ready)
                       || page_free_event
                       || grant_pop
                       || (out_event_req != out_event_ack)
                       || walker_event_valid
                       || scatter_event_valid
                       || window_event_valid;

endmodule
