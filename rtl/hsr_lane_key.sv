// This stage turns a span read from the bank into a list entry. The span is
// registered as it arrives, the products of its step with first and with last
// follow a cycle later, and a further cycle gives the sort key (minimum depth,
// tag) and the base (depth at sample 0).
module hsr_lane_key (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        read_issued,
    input  logic        read_end,
    input  logic [63:0] bank_read_data,

    output logic        insert,
    output logic        insert_end,
    output logic [89:0] insert_entry,
    output logic        busy
);

    // bank data register
    logic        data_due;
    logic        data_due_end;
    logic        data_valid;
    logic        data_end;
    logic        data_clk;
    logic [63:0] data;

    hsr_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_due | reset),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        data <= bank_read_data;
    end

    // products
    logic [4:0]  first;
    logic [4:0]  last;
    logic [23:0] depth;
    logic [17:0] step;
    logic [11:0] tag;
    logic [25:0] step_wide;
    logic        product_valid;
    logic        product_end;
    logic        product_clk;
    logic [4:0]  product_first;
    logic [4:0]  product_last;
    logic [23:0] product_depth;
    logic [17:0] product_step;
    logic [11:0] product_tag;
    logic [25:0] step_first;
    logic [25:0] step_last;

    assign first = data[4:0];
    assign last = data[9:5];
    assign depth = data[33:10];
    assign step = data[51:34];
    assign tag = data[63:52];
    assign step_wide = {{8{step[17]}}, step};

    hsr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (data_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_first <= first;
        product_last <= last;
        product_depth <= depth;
        product_step <= step;
        product_tag <= tag;
        step_first <= step_wide * {21'd0, first};
        step_last <= step_wide * {21'd0, last};
    end

    // key and base
    logic [25:0] base;
    logic [25:0] depth_at_last;
    logic [23:0] key_depth;
    logic        key_clk;

    assign base = {2'b00, product_depth} - step_first;
    assign depth_at_last = {2'b00, product_depth} + step_last - step_first;

    always_comb begin
        if (~product_step[17]) begin
            key_depth = product_depth;
        end else if (depth_at_last[25]) begin
            key_depth = 24'd0;
        end else if (depth_at_last[24]) begin
            key_depth = 24'hFFFFFF;
        end else begin
            key_depth = depth_at_last[23:0];
        end
    end

    hsr_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (product_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
        insert_entry <= {key_depth, product_tag, base, product_step, product_first, product_last};
    end

    // valid and end flags
    always_ff @(posedge clk) begin
        if (reset) begin
            data_due <= 1'b0;
            data_valid <= 1'b0;
            product_valid <= 1'b0;
            insert <= 1'b0;
        end else begin
            data_due <= read_issued;
            data_valid <= data_due;
            product_valid <= data_valid;
            insert <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_due_end <= read_end;
        data_end <= data_due_end;
        product_end <= data_end;
        insert_end <= product_end;
    end

    assign busy = data_due | data_valid | product_valid | insert;

endmodule
