// The reader takes a closed bank half and walks its local rows 0 to 3, cutting
// each row into jobs (passes) of up to LIST_DEPTH spans. Once the sorter's list
// has taken a job, the job's spans are read through the block table, one per
// cycle. The tile is released (half_read_done, and tile_ready for the next one)
// as soon as no read of it is left.
module hsr_lane_reader #(
    parameter int LIST_DEPTH = 16,
    parameter int TAKE_AHEAD = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // tile hand-off
    input  logic        tile_valid,
    output logic        tile_ready,
    input  logic        tile_half,
    input  logic [23:0] tile_clear_depth,
    input  logic [31:0] tile_block_row,
    input  logic [27:0] tile_row_count,

    // bank reads
    output logic        bank_read_enable,
    output logic [6:0]  bank_read_address,
    output logic        read_end,
    output logic        half_read_done,
    output logic        half_read_half,

    // jobs to the sorter
    input  logic        list_take,
    input  logic        take_ahead,
    output logic        job_start,
    output logic        job_half,
    output logic [1:0]  job_row,
    output logic [23:0] job_clear_depth,
    output logic        job_first,
    output logic        job_last,
    output logic        job_empty,

    output logic        busy
);

    localparam logic [6:0] LIST_SIZE = 7'(LIST_DEPTH);

    typedef enum logic [1:0] {
        READER_IDLE,
        READER_PREPARE,
        READER_WAIT,
        READER_READ
    } reader_state_t;

    // tile registers
    // The port values are taken on every cycle with tile_ready high, and a
    // transfer is seen one cycle later. tile_ready is therefore high for one
    // cycle at a time, so that a tile is never taken twice.
    logic        tile_clk;
    logic        tile_valid_seen;
    logic        tile_ready_seen;
    logic        tile_taken;
    logic        tile_held;
    logic        tile_half_held;
    logic [23:0] clear_depth_held;
    logic [31:0] block_row_held;
    logic [27:0] row_count_held;

    hsr_clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (tile_ready | reset),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
        tile_half_held <= tile_half;
        clear_depth_held <= tile_clear_depth;
        block_row_held <= tile_block_row;
        row_count_held <= tile_row_count;
    end

    assign tile_taken = tile_valid_seen & tile_ready_seen;

    // walk state
    reader_state_t state;
    logic [1:0]    row;
    logic          released;
    logic          continuing;
    logic          current_half;
    logic [23:0]   current_clear_depth;
    logic [6:0]    row_left;
    logic [4:0]    pass_left;
    logic [3:0]    block;
    logic [1:0]    slot;
    logic [15:0]   blocks_left;
    logic [4:0]    job_count;
    logic          job_pending;

    // row figures from the tile registers
    logic [6:0]  row_count;
    logic        rest_empty;
    logic [15:0] row_blocks;
    logic [3:0]  first_block;
    logic [3:0]  next_block;

    always_comb begin
        row_count = released ? 7'd0 : row_count_held[7*row +: 7];
        rest_empty = 1'b1;
        for (int r = 0; r < 4; r++) begin
            if ((2'(r) > row) && (row_count_held[7*r +: 7] != 7'd0)) begin
                rest_empty = 1'b0;
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            row_blocks[b] = block_row_held[2*b +: 2] == row;
        end
        first_block = 4'd0;
        next_block = 4'd0;
        for (int b = 15; b >= 0; b--) begin
            if (row_blocks[b]) begin
                first_block = 4'(b);
            end
            if (blocks_left[b]) begin
                next_block = 4'(b);
            end
        end
    end

    // job sizes
    logic [6:0] job_size;
    logic       release_now;

    always_comb begin
        job_size = continuing ? row_left : row_count;
        release_now = 1'b0;
        if (state == READER_PREPARE) begin
            release_now = ~continuing & ~released & (row_count == 7'd0) & rest_empty;
        end else if (state == READER_READ) begin
            release_now = (pass_left == 5'd1) & (row_left == 7'd1) & ~released & rest_empty;
        end
    end

    // Reading ahead
    // While the sorter holds a finished list that the sweep takes within
    // TAKE_AHEAD cycles, a job of more than TAKE_AHEAD spans starts reading at
    // once and starts in the sorter at that take. Its first span reaches the
    // list after the take, and its reads outlast the take, so the job's row
    // and pass are still on the job outputs then. Without it, a long pass
    // behind a short one would start reading only when the short one is taken.
    logic start_ahead;

    assign start_ahead = (state == READER_WAIT) & ~list_take & take_ahead & (job_count > 5'(TAKE_AHEAD));
    assign job_start = ((state == READER_WAIT) | job_pending) & list_take;
    assign job_half = current_half;
    assign job_row = row;
    assign job_clear_depth = current_clear_depth;
    assign job_empty = job_count == 5'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= READER_IDLE;
            job_pending <= 1'b0;
            tile_valid_seen <= 1'b0;
            tile_ready_seen <= 1'b0;
            tile_ready <= 1'b0;
            tile_held <= 1'b0;
            bank_read_enable <= 1'b0;
            bank_read_address <= 7'd0;
            read_end <= 1'b0;
            half_read_done <= 1'b0;
            half_read_half <= 1'b0;
        end else begin
            tile_valid_seen <= tile_valid;
            tile_ready_seen <= tile_ready;
            tile_ready <= ~tile_ready & ~tile_taken & (~tile_held | release_now);
            if (tile_taken) begin
                tile_held <= 1'b1;
            end else if (release_now) begin
                tile_held <= 1'b0;
            end

            half_read_done <= release_now;
            half_read_half <= current_half;
            bank_read_enable <= state == READER_READ;
            bank_read_address <= {current_half, block, slot};
            read_end <= pass_left == 5'd1;

            if (start_ahead) begin
                job_pending <= 1'b1;
            end else if (list_take) begin
                job_pending <= 1'b0;
            end

            case (state)
                READER_IDLE: begin
                    if (tile_held) begin
                        state <= READER_PREPARE;
                    end
                end
                READER_PREPARE: begin
                    state <= READER_WAIT;
                end
                READER_WAIT: begin
                    if (list_take) begin
                        if (job_count != 5'd0) begin
                            state <= READER_READ;
                        end else if (row == 2'd3) begin
                            state <= READER_IDLE;
                        end else begin
                            state <= READER_PREPARE;
                        end
                    end else if (start_ahead) begin
                        state <= READER_READ;
                    end
                end
                READER_READ: begin
                    if (pass_left == 5'd1) begin
                        if ((row_left == 7'd1) && (row == 2'd3)) begin
                            state <= READER_IDLE;
                        end else begin
                            state <= READER_PREPARE;
                        end
                    end
                end
                default: begin
                    state <= READER_IDLE;
                end
            endcase
        end
    end

    // walk registers
    always_ff @(posedge clk) begin
        case (state)
            READER_IDLE: begin
                current_half <= tile_half_held;
                current_clear_depth <= clear_depth_held;
                row <= 2'd0;
                released <= 1'b0;
                continuing <= 1'b0;
            end
            READER_PREPARE: begin
                if (release_now) begin
                    released <= 1'b1;
                end
                if (~continuing) begin
                    row_left <= row_count;
                    block <= first_block;
                    slot <= 2'd0;
                    blocks_left <= row_blocks & (row_blocks - 16'd1);
                end
                job_count <= (job_size > LIST_SIZE) ? 5'(LIST_DEPTH) : job_size[4:0];
                job_first <= ~continuing;
                job_last <= job_size <= LIST_SIZE;
            end
            READER_WAIT: begin
                if (list_take | start_ahead) begin
                    pass_left <= job_count;
                end
                if (list_take) begin
                    if (job_count == 5'd0) begin
                        row <= row + 2'd1;
                        continuing <= 1'b0;
                    end
                end
            end
            READER_READ: begin
                slot <= slot + 2'd1;
                if (slot == 2'd3) begin
                    block <= next_block;
                    blocks_left <= blocks_left & (blocks_left - 16'd1);
                end
                pass_left <= pass_left - 5'd1;
                row_left <= row_left - 7'd1;
                if (release_now) begin
                    released <= 1'b1;
                end
                if (pass_left == 5'd1) begin
                    continuing <= row_left != 7'd1;
                    if (row_left == 7'd1) begin
                        row <= row + 2'd1;
                    end
                end
            end
            default: begin
            end
        endcase
    end

    assign busy = tile_held | (state != READER_IDLE);

endmodule
