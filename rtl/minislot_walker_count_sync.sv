// ============================================================================
// minislot_walker_count_sync.sv    Symbol-time count crossing and Gray decode
// ============================================================================

module minislot_walker_count_sync (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_seen_n,
    input  logic [31:0] count_gray_async,
    output logic [31:0] count_now,
    output logic        count_stale
);

    logic [31:0] count_gray;
    logic [31:0] byte_prefix;
    logic [3:0]  byte_parity;
    logic [31:0] previous_count;
    logic [31:0] count_step;

    sync_2ff #(
        .WIDTH (32)
    ) u_count_gray_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (count_gray_async),
        .q     (count_gray)
    );

    // Gray to binary, within each byte and then across bytes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_prefix <= 32'd0;
        end else begin
            for (int i = 0; i < 32; i++) begin
                byte_prefix[i] <= ^(count_gray[i - i % 8 +: 8] >> (i % 8));
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            byte_parity[b] = byte_prefix[8*b];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_now <= 32'd0;
        end else begin
            for (int i = 0; i < 32; i++) begin
                count_now[i] <= byte_prefix[i] ^ (^(byte_parity >> (i / 8 + 1)));
            end
        end
    end

    // The count is stale from reset and while the sample domain is in reset.
    // A COUNT_SET changes many Gray bits in one sample clock, and the core
    // can take them over two edges, so a step other than 0 or 1 also marks
    // the count stale until its next step of one.
    assign count_step = count_now - previous_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_count <= 32'd0;
            count_stale    <= 1'b1;
        end else begin
            previous_count <= count_now;
            if (!sample_seen_n) begin
                count_stale <= 1'b1;
            end else if (count_step == 32'd1) begin
                count_stale <= 1'b0;
            end else if (count_step != 32'd0) begin
                count_stale <= 1'b1;
            end
        end
    end

endmodule
