// The insertion list holds one pass. Each incoming span is compared with every
// entry at once and inserted in place, shifting the larger entries back by one,
// so the list stays sorted by (minimum depth, tag). The sweep copies the list
// once the job's last span is in, together with the insertion of that cycle.
module hsr_lane_sorter #(
    parameter int LIST_DEPTH = 16
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,

    // job from the reader
    input  logic                        job_start,
    input  logic                        job_half,
    input  logic [1:0]                  job_row,
    input  logic [23:0]                 job_clear_depth,
    input  logic                        job_first,
    input  logic                        job_last,
    input  logic                        job_empty,
    output logic                        list_take,
    output logic                        take_ahead,

    // span from the key stage
    input  logic                        insert,
    input  logic                        insert_end,
    input  logic [89:0]                 insert_entry,

    // list to the sweep
    input  logic                        load,
    input  logic                        take_soon,
    output logic                        list_ready,
    output logic [LIST_DEPTH-1:0][89:0] list_entry,
    output logic [LIST_DEPTH-1:0]       list_valid,
    output logic                        list_half,
    output logic [1:0]                  list_row,
    output logic [23:0]                 list_clear_depth,
    output logic                        list_first,
    output logic                        list_last,
    output logic                        busy
);

    logic [LIST_DEPTH-1:0][89:0] entry;
    logic [LIST_DEPTH-1:0]       valid;
    logic                        free;
    logic                        complete;

    // compare and shift
    logic [LIST_DEPTH-1:0] ahead;

    always_comb begin
        for (int i = 0; i < LIST_DEPTH; i++) begin
            ahead[i] = ~valid[i] | (insert_entry[89:54] < entry[i][89:54]);
        end
    end

    always_comb begin
        list_entry = entry;
        list_valid = valid;
        if (insert) begin
            list_entry[0] = ahead[0] ? insert_entry : entry[0];
            list_valid[0] = 1'b1;
            for (int i = 1; i < LIST_DEPTH; i++) begin
                if (ahead[i - 1]) begin
                    list_entry[i] = entry[i - 1];
                end else if (ahead[i]) begin
                    list_entry[i] = insert_entry;
                end
                list_valid[i] = valid[i] | valid[i - 1];
            end
        end
    end

    // Only an entry at or below the filled length can move, so each entry's
    // gate follows the valid bit ahead of it.
    for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_entry
        logic entry_clk;
        logic entry_enable;

        if (i == 0) begin : g_head
            assign entry_enable = insert;
        end else begin : g_tail
            assign entry_enable = insert & valid[i - 1];
        end

        hsr_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable | reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [89:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= list_entry[i];
        end

        assign entry[i] = stored;
    end

    // job state
    assign list_ready = complete | (insert & insert_end);
    assign list_take = free | load;
    assign take_ahead = complete & take_soon;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
            free <= 1'b1;
            complete <= 1'b0;
        end else begin
            if (load) begin
                valid <= '0;
            end else begin
                valid <= list_valid;
            end

            if (job_start) begin
                free <= 1'b0;
                complete <= job_empty;
            end else if (load) begin
                free <= 1'b1;
                complete <= 1'b0;
            end else if (insert & insert_end) begin
                complete <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_start) begin
            list_half <= job_half;
            list_row <= job_row;
            list_clear_depth <= job_clear_depth;
            list_first <= job_first;
            list_last <= job_last;
        end
    end

    assign busy = ~free;

endmodule
