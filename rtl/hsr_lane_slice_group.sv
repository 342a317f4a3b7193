// A group holds eight sample slices and its own copy of the broadcast and
// stage-1 registers, so no span field drives more than eight slices. It also
// ANDs its slices' early-end tests and registers the result.
module hsr_lane_slice_group #(
    parameter int FIRST_SAMPLE = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // token from the sweep control
    input  logic         emit,
    input  logic         emit_span,
    input  logic         emit_force,
    input  logic [25:0]  emit_base,
    input  logic [17:0]  emit_step,
    input  logic [11:0]  emit_tag,
    input  logic [23:0]  emit_key_depth,
    input  logic [4:0]   emit_first,
    input  logic [4:0]   emit_last,

    output logic [7:0]   covered,
    output logic [95:0]  stored_tag,
    output logic         group_at_or_below
);

    // broadcast registers
    logic        broadcast_clk;
    logic        token;
    logic        token_force;
    logic [25:0] base;
    logic [17:0] step;
    logic [11:0] broadcast_tag;
    logic [23:0] broadcast_key_depth;
    logic [7:0]  mask;
    logic [7:0]  mask_next;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            mask_next[s] = emit_force
                | (emit_span & (emit_first <= 5'(FIRST_SAMPLE + s)) & (5'(FIRST_SAMPLE + s) <= emit_last));
        end
    end

    hsr_clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (emit | reset),
        .test_enable (scan_en),
        .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
        token_force <= emit_force;
        base <= emit_base;
        step <= emit_step;
        broadcast_tag <= emit_tag;
        broadcast_key_depth <= emit_key_depth;
        mask <= mask_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            token <= 1'b0;
        end else begin
            token <= emit;
        end
    end

    // stage-1 registers shared by the slices
    logic        stage_clk;
    logic        force_write;
    logic [23:0] key_depth;

    hsr_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (token | reset),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        key_depth <= broadcast_key_depth;
    end

    // A stale clear token would clear the row again, so the force bit is
    // cleared whenever no token moves on.
    always_ff @(posedge clk) begin
        if (reset) begin
            force_write <= 1'b0;
        end else begin
            force_write <= token & token_force;
        end
    end

    // slices
    logic [7:0] at_or_below;

    for (genvar s = 0; s < 8; s++) begin : g_slice
        hsr_lane_slice #(
            .INDEX (FIRST_SAMPLE + s)
        ) u_slice (
            .clk           (clk),
            .stage_clk     (stage_clk),
            .reset         (reset),
            .scan_en       (scan_en),
            .token         (token),
            .mask          (mask[s]),
            .force_in      (token_force),
            .base          (base),
            .step          (step),
            .broadcast_tag (broadcast_tag),
            .force_write   (force_write),
            .key_depth     (key_depth),
            .covered       (covered[s]),
            .stored_tag    (stored_tag[12*s +: 12]),
            .at_or_below   (at_or_below[s])
        );
    end

    // early-end test, first half of the AND
    always_ff @(posedge clk) begin
        group_at_or_below <= &at_or_below;
    end

endmodule
