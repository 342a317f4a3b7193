// The sweep register takes a sorted list at pass start and sends it front to
// back, one span per cycle, to the slice groups. A row opens with a clear token
// and closes with an end token that captures the result, and both travel down
// the slice pipeline like spans. An early-end test comes back three cycles
// after its span and ends the pass only if it carries the current pass number.
module hsr_lane_sweep #(
    parameter int LIST_DEPTH = 16,
    parameter int TAKE_AHEAD = 4
) (
    input  logic                                  clk,
    input  logic                                  reset,
    input  logic                                  scan_en,

    // finished list from the sorter
    input  logic                                  list_ready,
    input  logic [LIST_DEPTH-1:0][89:0]           list_entry,
    input  logic [LIST_DEPTH-1:0]                 list_valid,
    input  logic                                  list_half,
    input  logic [1:0]                            list_row,
    input  logic [23:0]                           list_clear_depth,
    input  logic                                  list_first,
    input  logic                                  list_last,
    output logic                                  load,
    output logic                                  take_soon,

    // token to the slice groups
    output logic                                  emit,
    output logic                                  emit_span,
    output logic                                  emit_force,
    output logic [25:0]                           emit_base,
    output logic [17:0]                           emit_step,
    output logic [11:0]                           emit_tag,
    output logic [23:0]                           emit_key_depth,
    output logic [4:0]                            emit_first,
    output logic [4:0]                            emit_last,

    // early-end test from the slice groups
    input  logic [3:0]                            group_at_or_below,

    // result capture
    input  logic                                  result_free,
    output logic                                  capture,
    output logic [1:0]                            capture_row,
    output logic                                  capture_half,

    output logic                                  extra_pass,
    output logic                                  busy
);

    // sweep register
    logic [LIST_DEPTH-1:0][89:0] entry;
    logic [LIST_DEPTH-1:0]       valid;
    logic                        entry_clk;

    // pass and row state
    logic        active;
    logic        clear_pending;
    logic        end_pending;
    logic        meta_half;
    logic [1:0]  meta_row;
    logic [23:0] meta_clear_depth;
    logic        meta_last;
    logic [1:0]  pass_number;
    logic        end_half;
    logic [1:0]  end_row;

    // control pipeline beside the slices
    logic        broadcast_span;
    logic [1:0]  broadcast_pass;
    logic        broadcast_capture;
    logic [1:0]  broadcast_row;
    logic        broadcast_half;
    logic        stage_span;
    logic [1:0]  stage_pass;
    logic        test_valid;
    logic [1:0]  test_pass;
    logic        early_end;
    logic [1:0]  early_end_pass;

    // decisions of this cycle
    logic span_ready;
    logic early_stop;
    logic pass_stop;
    logic end_wanted;
    logic emit_end;
    logic emit_clear;

    assign span_ready = active & ~clear_pending;
    assign early_stop = span_ready & early_end & (early_end_pass == pass_number);
    assign pass_stop = span_ready & (~valid[0] | early_stop);
    assign emit_span = span_ready & valid[0] & ~early_stop;

    // An end token may leave only when the result register will be free by
    // the time the token reaches it, so no capture may be in flight.
    assign end_wanted = end_pending | (pass_stop & meta_last);
    assign emit_end = end_wanted & result_free & ~broadcast_capture & ~capture;
    assign emit_clear = active & clear_pending & (~end_pending | emit_end);

    assign emit = emit_span | emit_clear | emit_end;
    assign emit_force = emit_clear;
    assign load = list_ready & (~active | pass_stop);

    // Once the clear token has left, the sweep emits a span in every cycle
    // until the pass stops, so a pass with TAKE_AHEAD spans or fewer left
    // takes a ready list within TAKE_AHEAD cycles.
    assign take_soon = active & ~clear_pending & ~valid[TAKE_AHEAD];

    // token fields
    assign emit_base = emit_clear ? {2'b00, meta_clear_depth} : entry[0][53:28];
    assign emit_step = emit_clear ? 18'd0 : entry[0][27:10];
    assign emit_tag = emit_span ? entry[0][65:54] : 12'd0;
    assign emit_key_depth = entry[0][89:66];
    assign emit_first = entry[0][9:5];
    assign emit_last = entry[0][4:0];

    // sweep register data
    hsr_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load | emit_span | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        if (load) begin
            entry <= list_entry;
        end else begin
            for (int i = 0; i < LIST_DEPTH - 1; i++) begin
                entry[i] <= entry[i + 1];
            end
        end
    end

    // pass control
    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
            active <= 1'b0;
            clear_pending <= 1'b0;
            end_pending <= 1'b0;
            pass_number <= 2'd0;
            extra_pass <= 1'b0;
        end else begin
            if (load) begin
                valid <= list_valid;
                active <= 1'b1;
                clear_pending <= list_first;
                pass_number <= pass_number + 2'd1;
            end else if (emit_span) begin
                valid <= {1'b0, valid[LIST_DEPTH-1:1]};
            end else if (pass_stop) begin
                valid <= '0;
                active <= 1'b0;
            end

            if (emit_clear) begin
                clear_pending <= 1'b0;
            end

            end_pending <= end_wanted & ~emit_end;
            extra_pass <= load & ~list_first;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            meta_half <= list_half;
            meta_row <= list_row;
            meta_clear_depth <= list_clear_depth;
            meta_last <= list_last;
        end

        if (pass_stop & meta_last) begin
            end_half <= meta_half;
            end_row <= meta_row;
        end
    end

    // control pipeline
    always_ff @(posedge clk) begin
        if (reset) begin
            broadcast_span <= 1'b0;
            broadcast_capture <= 1'b0;
            stage_span <= 1'b0;
            capture <= 1'b0;
            test_valid <= 1'b0;
            early_end <= 1'b0;
        end else begin
            broadcast_span <= emit_span;
            broadcast_capture <= emit_end;
            stage_span <= broadcast_span;
            capture <= broadcast_capture;
            test_valid <= stage_span;
            early_end <= test_valid & (&group_at_or_below);
        end
    end

    always_ff @(posedge clk) begin
        broadcast_pass <= pass_number;
        broadcast_row <= end_pending ? end_row : meta_row;
        broadcast_half <= end_pending ? end_half : meta_half;
        stage_pass <= broadcast_pass;
        capture_row <= broadcast_row;
        capture_half <= broadcast_half;
        test_pass <= stage_pass;
        early_end_pass <= test_pass;
    end

    assign busy = active | end_pending | broadcast_capture | capture;

endmodule
