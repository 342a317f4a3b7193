// The resolve lane takes one closed bank half at a time and resolves its four
// local rows. Each row's spans are read, sorted into a list of LIST_DEPTH
// entries and swept through 32 sample slices, one list per pass. A finished
// row leaves as two result words while the next row sweeps.
module hsr_lane #(
    parameter int LIST_DEPTH = 13
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // Scan chains are stitched in the layout.
    // verilator lint_off UNUSEDSIGNAL
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]   scan_out,
    input  logic         tile_valid,
    output logic         tile_ready,
    input  logic         tile_half,
    input  logic [23:0]  tile_clear_depth,
    input  logic [31:0]  tile_block_row,
    input  logic [27:0]  tile_row_count,
    output logic         bank_read_enable,
    output logic [6:0]   bank_read_address,
    input  logic [63:0]  bank_read_data,
    output logic         half_read_done,
    output logic         half_read_half,
    output logic         word_valid,
    input  logic         word_ready,
    output logic         word_half,
    output logic [2:0]   word_index,
    output logic [207:0] word_data,
    output logic         extra_pass,
    output logic         idle
);

    // Cycles before the sweep's take in which the reader may start the next job
    localparam int TAKE_AHEAD = 4;

    assign scan_out = 4'd0;

    // reset register
    logic rst_n_seen;
    logic reset;

    always_ff @(posedge clk) begin
        rst_n_seen <= rst_n;
    end

    assign reset = ~rst_n_seen;

    // reader
    logic        read_end;
    logic        list_take;
    logic        take_ahead;
    logic        job_start;
    logic        job_half;
    logic [1:0]  job_row;
    logic [23:0] job_clear_depth;
    logic        job_first;
    logic        job_last;
    logic        job_empty;
    logic        reader_busy;

    hsr_lane_reader #(
        .LIST_DEPTH (LIST_DEPTH),
        .TAKE_AHEAD (TAKE_AHEAD)
    ) u_reader (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .tile_valid        (tile_valid),
        .tile_ready        (tile_ready),
        .tile_half         (tile_half),
        .tile_clear_depth  (tile_clear_depth),
        .tile_block_row    (tile_block_row),
        .tile_row_count    (tile_row_count),
        .bank_read_enable  (bank_read_enable),
        .bank_read_address (bank_read_address),
        .read_end          (read_end),
        .half_read_done    (half_read_done),
        .half_read_half    (half_read_half),
        .list_take         (list_take),
        .take_ahead        (take_ahead),
        .job_start         (job_start),
        .job_half          (job_half),
        .job_row           (job_row),
        .job_clear_depth   (job_clear_depth),
        .job_first         (job_first),
        .job_last          (job_last),
        .job_empty         (job_empty),
        .busy              (reader_busy)
    );

    // key stage
    logic        insert;
    logic        insert_end;
    logic [89:0] insert_entry;
    logic        key_busy;

    hsr_lane_key u_key (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .read_issued    (bank_read_enable),
        .read_end       (read_end),
        .bank_read_data (bank_read_data),
        .insert         (insert),
        .insert_end     (insert_end),
        .insert_entry   (insert_entry),
        .busy           (key_busy)
    );

    // sorter
    logic                        load;
    logic                        take_soon;
    logic                        list_ready;
    logic [LIST_DEPTH-1:0][89:0] list_entry;
    logic [LIST_DEPTH-1:0]       list_valid;
    logic                        list_half;
    logic [1:0]                  list_row;
    logic [23:0]                 list_clear_depth;
    logic                        list_first;
    logic                        list_last;
    logic                        sorter_busy;

    hsr_lane_sorter #(
        .LIST_DEPTH (LIST_DEPTH)
    ) u_sorter (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .job_start        (job_start),
        .job_half         (job_half),
        .job_row          (job_row),
        .job_clear_depth  (job_clear_depth),
        .job_first        (job_first),
        .job_last         (job_last),
        .job_empty        (job_empty),
        .list_take        (list_take),
        .take_ahead       (take_ahead),
        .insert           (insert),
        .insert_end       (insert_end),
        .insert_entry     (insert_entry),
        .load             (load),
        .take_soon        (take_soon),
        .list_ready       (list_ready),
        .list_entry       (list_entry),
        .list_valid       (list_valid),
        .list_half        (list_half),
        .list_row         (list_row),
        .list_clear_depth (list_clear_depth),
        .list_first       (list_first),
        .list_last        (list_last),
        .busy             (sorter_busy)
    );

    // sweep control
    logic        emit;
    logic        emit_span;
    logic        emit_force;
    logic [25:0] emit_base;
    logic [17:0] emit_step;
    logic [11:0] emit_tag;
    logic [23:0] emit_key_depth;
    logic [4:0]  emit_first;
    logic [4:0]  emit_last;
    logic [3:0]  group_at_or_below;
    logic        result_free;
    logic        capture;
    logic [1:0]  capture_row;
    logic        capture_half;
    logic        sweep_busy;

    hsr_lane_sweep #(
        .LIST_DEPTH (LIST_DEPTH),
        .TAKE_AHEAD (TAKE_AHEAD)
    ) u_sweep (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .list_ready        (list_ready),
        .list_entry        (list_entry),
        .list_valid        (list_valid),
        .list_half         (list_half),
        .list_row          (list_row),
        .list_clear_depth  (list_clear_depth),
        .list_first        (list_first),
        .list_last         (list_last),
        .load              (load),
        .take_soon         (take_soon),
        .emit              (emit),
        .emit_span         (emit_span),
        .emit_force        (emit_force),
        .emit_base         (emit_base),
        .emit_step         (emit_step),
        .emit_tag          (emit_tag),
        .emit_key_depth    (emit_key_depth),
        .emit_first        (emit_first),
        .emit_last         (emit_last),
        .group_at_or_below (group_at_or_below),
        .result_free       (result_free),
        .capture           (capture),
        .capture_row       (capture_row),
        .capture_half      (capture_half),
        .extra_pass        (extra_pass),
        .busy              (sweep_busy)
    );

    // slice groups
    logic [31:0]  covered;
    logic [383:0] stored_tag;

    for (genvar g = 0; g < 4; g++) begin : g_group
        hsr_lane_slice_group #(
            .FIRST_SAMPLE (8 * g)
        ) u_group (
            .clk               (clk),
            .reset             (reset),
            .scan_en           (scan_en),
            .emit              (emit),
            .emit_span         (emit_span),
            .emit_force        (emit_force),
            .emit_base         (emit_base),
            .emit_step         (emit_step),
            .emit_tag          (emit_tag),
            .emit_key_depth    (emit_key_depth),
            .emit_first        (emit_first),
            .emit_last         (emit_last),
            .covered           (covered[8*g +: 8]),
            .stored_tag        (stored_tag[96*g +: 96]),
            .group_at_or_below (group_at_or_below[g])
        );
    end

    // result words
    hsr_lane_result u_result (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .capture      (capture),
        .capture_row  (capture_row),
        .capture_half (capture_half),
        .covered      (covered),
        .stored_tag   (stored_tag),
        .result_free  (result_free),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_half    (word_half),
        .word_index   (word_index),
        .word_data    (word_data)
    );

    // idle flag
    always_ff @(posedge clk) begin
        if (reset) begin
            idle <= 1'b1;
        end else begin
            idle <= ~(reader_busy | key_busy | sorter_busy | sweep_busy | word_valid);
        end
    end

endmodule
