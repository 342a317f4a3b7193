// Result collector.
// A round-robin arbiter raises word_ready of one lane per cycle, and the
// granted word is registered and written into the visibility buffer that its
// half bit names, at ((local row x 8) + lane) x 2 + word. A buffer takes at
// most eight words from each lane per fill, so a lane that runs ahead waits,
// and it is full once all 64 words are written. Each lane's word_valid and
// word_half are registered here first. A lane registers word_ready, so it
// still shows the word it has just sent in the cycle after the transfer, and
// its registered valid falls a cycle later still, so a lane is not granted
// again for three cycles.

module hsr_collector (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          scan_en,

    input  logic [7:0]    word_valid,
    output logic [7:0]    word_ready,
    input  logic [7:0]    word_half,
    input  logic [23:0]   word_index,
    input  logic [1663:0] word_data,

    output logic [1:0]    buffer_write,
    output logic [5:0]    buffer_address,
    output logic [255:0]  buffer_data,

    output logic [1:0]    buffer_full,
    input  logic [1:0]    buffer_release
);

    logic [3:0]   taken_words [2][8];
    logic [6:0]   written [2];
    logic [7:0]   valid_seen;
    logic [7:0]   half_seen;
    logic [7:0]   eligible;
    logic [7:0]   ready_before;
    logic [7:0]   ready_earlier;
    logic [7:0]   grant;
    logic [2:0]   grant_lane;
    logic [2:0]   last_lane;
    logic         granted;
    logic [2:0]   ready_lane;
    logic         capture_valid;
    logic         capture_half;
    logic [2:0]   capture_lane;
    logic [2:0]   capture_index;
    logic [207:0] capture_data;
    logic [207:0] lane_word;
    logic         capture_clk;

    // Lane state, registered at the spine
    always_ff @(posedge clk) begin
        if (!reset_n)
            valid_seen <= 8'h00;
        else
            valid_seen <= word_valid;
        half_seen <= word_half;
    end

    // Eligible lanes
    always_comb begin
        for (int l = 0; l < 8; l++)
            eligible[l] = valid_seen[l] & ~word_ready[l] & ~ready_before[l] & ~ready_earlier[l] & ~taken_words[half_seen[l]][l][3];
    end

    // Round robin from the lane after the last grant
    always_comb begin
        grant = 8'h00;
        grant_lane = 3'd0;
        granted = 1'b0;
        for (int step = 1; step <= 8; step++) begin
            if (!granted && eligible[3'(last_lane + step[2:0])]) begin
                granted = 1'b1;
                grant_lane = 3'(last_lane + step[2:0]);
            end
        end
        if (granted)
            grant[grant_lane] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_ready <= 8'h00;
            ready_before <= 8'h00;
            ready_earlier <= 8'h00;
            last_lane <= 3'd7;
        end else begin
            word_ready <= grant;
            ready_before <= word_ready;
            ready_earlier <= ready_before;
            if (granted)
                last_lane <= grant_lane;
        end
    end

    // Words per lane and fill
    // A word is counted in its word_ready cycle, a cycle after its grant,
    // which is early enough because the lane is not eligible meanwhile.
    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            for (int l = 0; l < 8; l++) begin
                if (!reset_n || buffer_release[h])
                    taken_words[h][l] <= 4'd0;
                else if (word_ready[l] && half_seen[l] == h[0])
                    taken_words[h][l] <= taken_words[h][l] + 4'd1;
            end
        end
    end

    // Capture of the transferred word
    always_comb begin
        ready_lane = 3'd0;
        for (int l = 0; l < 8; l++) begin
            if (word_ready[l])
                ready_lane = l[2:0];
        end
    end

    assign lane_word = word_data[208*ready_lane +: 208];

    // Multicycle paths into the capture register
    // The constraints give a lane's word_data and word_index two cycles to
    // reach the capture register. That holds because a lane is granted only
    // once its valid has been seen a cycle, and not for three cycles after a
    // grant, so its word has stood still for a cycle when word_ready is high.
    // The check is written from the grant, a cycle ahead of word_ready, so
    // that its first sample is never the one taken before the first edge.
    for (genvar l = 0; l < 8; l++) begin : g_word_check
        assert property (@(posedge clk) disable iff (!reset_n)
            grant[l] |=> $stable(word_data[208*l +: 208]) && $stable(word_index[3*l +: 3]))
        else $error("lane %0d word changed in the cycle before its capture", l);
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            capture_valid <= 1'b0;
        else
            capture_valid <= |word_ready;
    end

    hsr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      ((|word_ready) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_half <= half_seen[ready_lane];
        capture_lane <= ready_lane;
        capture_index <= word_index[3*ready_lane +: 3];
        capture_data <= lane_word;
    end

    // Buffer write
    assign buffer_write[0] = capture_valid & ~capture_half;
    assign buffer_write[1] = capture_valid & capture_half;
    assign buffer_address = {capture_index[2:1], capture_lane, capture_index[0]};

    // An uncovered sample leaves as all zeros, whatever tag the lane holds
    always_comb begin
        for (int s = 0; s < 16; s++)
            buffer_data[16*s +: 16] = {capture_data[13*s + 12], 3'b000, capture_data[13*s +: 12] & {12{capture_data[13*s + 12]}}};
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (!reset_n || buffer_release[h])
                written[h] <= 7'd0;
            else if (buffer_write[h])
                written[h] <= written[h] + 7'd1;
        end
    end

    assign buffer_full[0] = written[0][6];
    assign buffer_full[1] = written[1][6];

endmodule
