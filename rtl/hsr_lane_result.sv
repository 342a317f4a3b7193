// The result register holds one finished row and sends it as two words,
// samples 0 to 15 first, and the upper half moves down once word 0 has gone.
// word_ready is registered, so a transfer is seen one cycle after its edge and
// the word on offer changes one cycle after that.
module hsr_lane_result (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         capture,
    input  logic [1:0]   capture_row,
    input  logic         capture_half,
    input  logic [31:0]  covered,
    input  logic [383:0] stored_tag,
    output logic         result_free,

    output logic         word_valid,
    input  logic         word_ready,
    output logic         word_half,
    output logic [2:0]   word_index,
    output logic [207:0] word_data
);

    // samples as {covered, tag}
    logic [415:0] row_result;

    always_comb begin
        for (int s = 0; s < 32; s++) begin
            row_result[13*s +: 13] = {covered[s], stored_tag[12*s +: 12]};
        end
    end

    // transfer seen one cycle late
    logic word_ready_seen;
    logic word_valid_seen;
    logic transfer;
    logic word_select;

    assign word_select = word_index[0];

    assign transfer = word_ready_seen & word_valid_seen;
    assign result_free = ~word_valid | (transfer & word_select);

    always_ff @(posedge clk) begin
        if (reset) begin
            word_ready_seen <= 1'b0;
            word_valid_seen <= 1'b0;
            word_valid <= 1'b0;
            word_half <= 1'b0;
            word_index <= 3'd0;
        end else begin
            word_ready_seen <= word_ready;
            word_valid_seen <= word_valid;
            if (capture) begin
                word_valid <= 1'b1;
                word_half <= capture_half;
                word_index <= {capture_row, 1'b0};
            end else if (transfer) begin
                if (word_select) begin
                    word_valid <= 1'b0;
                end else begin
                    word_index[0] <= 1'b1;
                end
            end
        end
    end

    // row halves
    logic         low_clk;
    logic         high_clk;
    logic [207:0] high_word;

    hsr_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (capture | (transfer & ~word_select) | reset),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    hsr_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (capture | reset),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
        if (capture) begin
            word_data <= row_result[207:0];
        end else begin
            word_data <= high_word;
        end
    end

    always_ff @(posedge high_clk) begin
        high_word <= row_result[415:208];
    end

endmodule
