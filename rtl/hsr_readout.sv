// Readout of full visibility buffers to the result port.
// Buffers are read in tile order, one word every two cycles, into a two-word
// queue that splits each word into two beats. A read is issued only when the
// queue will have room for it, counting reads in flight. The output register
// and one skid register sit at the pins, and only they see res_ready, so the
// rest of the path works from registered state.

module hsr_readout (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic [1:0]   buffer_full,
    output logic [1:0]   buffer_release,
    output logic [1:0]   buffer_read,
    output logic [5:0]   buffer_address,
    input  logic [255:0] buffer0_data,
    input  logic [255:0] buffer1_data,

    output logic         res_valid,
    input  logic         res_ready,
    output logic         res_last,
    output logic [127:0] res_data,

    output logic         tile_sent
);

    logic         read_half;
    logic [5:0]   read_word;
    logic         issue;
    logic         read_valid;
    logic         read_buffer;
    logic         read_final;
    logic         landing;
    logic         landing_buffer;
    logic         landing_final;

    logic [255:0] queue_data [2];
    logic [1:0]   queue_final;
    logic         queue_write;
    logic         queue_read;
    logic [1:0]   queue_count;
    logic         beat_high;
    logic [127:0] beat_data;
    logic         beat_last;
    logic         beat_available;
    logic         push;
    logic         pop;
    logic [1:0]   queue_clk;

    logic         skid_valid;
    logic [127:0] skid_data;
    logic         skid_last;
    logic         output_take;
    logic         output_clk;
    logic         skid_clk;

    // Read issue
    // A word holds its credit from issue until its second beat leaves the
    // queue, and two credits just cover the four-cycle loop at full rate.
    assign pop = push & beat_high;
    assign issue = buffer_full[read_half] & (({1'b0, queue_count} + {2'b00, read_valid} + {2'b00, landing} - {2'b00, pop}) <= 3'd1);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_half <= 1'b0;
            read_word <= 6'd0;
            read_valid <= 1'b0;
            landing <= 1'b0;
            buffer_release <= 2'b00;
        end else begin
            read_valid <= issue;
            landing <= read_valid;
            buffer_release <= 2'b00;
            if (issue) begin
                read_word <= read_word + 6'd1;
                if (read_word == 6'd63) begin
                    read_half <= ~read_half;
                    buffer_release[read_half] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            buffer_address <= read_word;
            read_buffer <= read_half;
            read_final <= read_word == 6'd63;
        end
        landing_buffer <= read_buffer;
        landing_final <= read_final;
    end

    assign buffer_read[0] = read_valid & ~read_buffer;
    assign buffer_read[1] = read_valid & read_buffer;

    // Word queue
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            queue_count <= 2'd0;
            beat_high <= 1'b0;
        end else begin
            if (landing)
                queue_write <= ~queue_write;
            if (pop)
                queue_read <= ~queue_read;
            queue_count <= queue_count + {1'b0, landing} - {1'b0, pop};
            if (push)
                beat_high <= ~beat_high;
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_queue
        hsr_clock_gate u_gate (
            .clk         (clk),
            .enable      ((landing & (queue_write == e)) | ~reset_n),
            .test_enable (scan_en),
            .gated_clk   (queue_clk[e])
        );

        logic [255:0] data;
        logic         final_word;

        always_ff @(posedge queue_clk[e]) begin
            data <= landing_buffer ? buffer1_data : buffer0_data;
            final_word <= landing_final;
        end

        assign queue_data[e] = data;
        assign queue_final[e] = final_word;
    end

    assign beat_available = queue_count != 2'd0;
    assign beat_data = beat_high ? queue_data[queue_read][255:128] : queue_data[queue_read][127:0];
    assign beat_last = beat_high & queue_final[queue_read];
    assign push = beat_available & ~skid_valid;

    // Output and skid registers
    assign output_take = ~res_valid | res_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            res_valid <= 1'b0;
            skid_valid <= 1'b0;
            tile_sent <= 1'b0;
        end else begin
            if (output_take)
                res_valid <= skid_valid | push;
            if (output_take)
                skid_valid <= 1'b0;
            else if (push)
                skid_valid <= 1'b1;
            tile_sent <= res_valid & res_ready & res_last;
        end
    end

    hsr_clock_gate u_output_gate (
        .clk         (clk),
        .enable      ((output_take & (skid_valid | push)) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        res_data <= skid_valid ? skid_data : beat_data;
        if (!reset_n)
            res_last <= 1'b0;
        else
            res_last <= skid_valid ? skid_last : beat_last;
    end

    hsr_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      ((push & ~output_take) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= beat_data;
        skid_last <= beat_last;
    end

endmodule
