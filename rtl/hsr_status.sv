// Counters and clk-side status bits

module hsr_status (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        tile_started,
    input  logic        tile_sent,
    input  logic [2:0]  spans_accepted,
    input  logic [7:0]  dropped,
    input  logic [7:0]  extra_pass,
    input  logic        clear_overflow,

    output logic [31:0] tiles,
    output logic [31:0] spans,
    output logic [31:0] drops,
    output logic [31:0] passes,
    output logic [3:0]  in_flight,
    output logic        overflow
);

    logic [7:0]  pass_q;
    logic [7:0]  drop_q;
    logic [3:0]  pass_sum;
    logic [3:0]  drop_sum;
    logic [3:0]  pass_count;
    logic [3:0]  drop_count;
    logic [2:0]  span_count;
    logic        clear_seen;
    logic        clear_pulse;
    logic        tiles_clk;
    logic        spans_clk;
    logic        drops_clk;
    logic        passes_clk;

    // Lane and bank events
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pass_q <= 8'h00;
            drop_q <= 8'h00;
        end else begin
            pass_q <= extra_pass;
            drop_q <= dropped;
        end
    end

    always_comb begin
        pass_sum = 4'd0;
        drop_sum = 4'd0;
        for (int b = 0; b < 8; b++) begin
            pass_sum = pass_sum + {3'b000, pass_q[b]};
            drop_sum = drop_sum + {3'b000, drop_q[b]};
        end
    end

    // Each cycle's counts are registered ahead of the 32-bit additions, which
    // were the top's slowest own paths after routing (run r06). The counters
    // therefore follow their events a cycle later.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pass_count <= 4'd0;
            drop_count <= 4'd0;
            span_count <= 3'd0;
        end else begin
            pass_count <= pass_sum;
            drop_count <= drop_sum;
            span_count <= spans_accepted;
        end
    end

    // Counters
    hsr_clock_gate u_tiles_gate (
        .clk         (clk),
        .enable      (tile_sent | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (tiles_clk)
    );

    always_ff @(posedge tiles_clk) begin
        if (!reset_n)
            tiles <= 32'd0;
        else
            tiles <= tiles + 32'd1;
    end

    hsr_clock_gate u_spans_gate (
        .clk         (clk),
        .enable      ((|span_count) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (spans_clk)
    );

    always_ff @(posedge spans_clk) begin
        if (!reset_n)
            spans <= 32'd0;
        else
            spans <= spans + {29'd0, span_count};
    end

    hsr_clock_gate u_drops_gate (
        .clk         (clk),
        .enable      ((|drop_count) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (drops_clk)
    );

    always_ff @(posedge drops_clk) begin
        if (!reset_n)
            drops <= 32'd0;
        else
            drops <= drops + {28'd0, drop_count};
    end

    hsr_clock_gate u_passes_gate (
        .clk         (clk),
        .enable      ((|pass_count) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (passes_clk)
    );

    always_ff @(posedge passes_clk) begin
        if (!reset_n)
            passes <= 32'd0;
        else
            passes <= passes + {28'd0, pass_count};
    end

    // Tiles in flight
    always_ff @(posedge clk) begin
        if (!reset_n)
            in_flight <= 4'd0;
        else
            in_flight <= in_flight + {3'b000, tile_started} - {3'b000, tile_sent};
    end

    // Sticky overflow
    // The clear strobe comes from aclk and lasts two clk cycles, so only its
    // first cycle clears. A drop in that cycle still sets the bit.
    always_ff @(posedge clk) begin
        if (!reset_n)
            clear_seen <= 1'b0;
        else
            clear_seen <= clear_overflow;
    end

    assign clear_pulse = clear_overflow & ~clear_seen;

    always_ff @(posedge clk) begin
        if (!reset_n)
            overflow <= 1'b0;
        else
            overflow <= (overflow & ~clear_pulse) | (|drop_q);
    end

endmodule
