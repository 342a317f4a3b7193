// A slice turns the broadcast span into its own depth in one stage and
// registers it, then merges that (depth, tag) pair into its stored pair in the
// next. A span wins only with a pair strictly below the stored one. A slice
// outside the span's mask sees an all-ones pair, which never wins, and a clear
// token forces its pair in.
module hsr_lane_slice #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        stage_clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        token,
    input  logic        mask,
    input  logic        force_in,
    input  logic [25:0] base,
    input  logic [17:0] step,
    input  logic [11:0] broadcast_tag,

    input  logic        force_write,
    input  logic [23:0] key_depth,

    output logic        covered,
    output logic [11:0] stored_tag,
    output logic        at_or_below
);

    // depth at this sample
    logic [25:0] step_wide;
    logic [25:0] product;
    logic [25:0] sum;
    logic        below_zero;
    logic        above_range;
    logic [23:0] depth_next;

    assign step_wide = {{8{step[17]}}, step};
    assign product = step_wide * 26'(INDEX);
    assign sum = base + product;
    assign below_zero = sum[25] & mask;
    assign above_range = (~sum[25] & sum[24]) | ~mask;
    assign depth_next = (sum[23:0] | {24{above_range}}) & {24{~below_zero}};

    // stage 1
    // The tag is registered in every slice, so that the merge loop starts at
    // a register with a fanout of three.
    logic [23:0] depth;
    logic        none;
    logic [11:0] tag;
    logic        candidate;

    always_ff @(posedge stage_clk) begin
        depth <= depth_next;
        none <= ~mask | force_in;
        tag <= broadcast_tag;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            candidate <= 1'b0;
        end else begin
            candidate <= token & mask;
        end
    end

    // merge loop
    // Only compare, select and write sit here. The state's clock gate only
    // saves power, and the select alone decides the write.
    logic        state_clk;
    logic [23:0] state_depth;
    logic        state_none;
    logic [11:0] state_tag;
    logic        below;
    logic        write;

    hsr_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (candidate | reset),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    assign below = {depth, none, tag} < {state_depth, state_none, state_tag};
    assign write = below | force_write;

    always_ff @(posedge state_clk) begin
        if (write) begin
            state_depth <= depth;
            state_none <= none;
            state_tag <= tag;
        end
    end

    // early-end test against the next span's key
    assign at_or_below = {state_depth, state_none, state_tag} <= {key_depth, 1'b0, tag};

    assign covered = ~state_none;
    assign stored_tag = state_tag;

endmodule
