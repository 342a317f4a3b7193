// Bank writer and hand-off for one span bank and its lane.
// The select stage walks the beat ring with this bank's pointer and issues
// the bank's spans one per cycle, then the tile's end marker. It passes the
// next entry in the same cycle when that entry has nothing for the bank and
// does not close the tile. The write stage gives each span a slot from blocks
// of four handed out on demand, writes it to the bank, and at the marker
// closes the half into the hand-off register.
// A half is not written again until the lane reports it has read it.

module hsr_bank_writer #(
    parameter int BANK = 0
) (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          scan_en,

    input  logic [2:0]    pointer,
    input  logic          available,
    input  logic          next_clear,
    input  logic [7:0]    entry_last,
    input  logic [31:0]   entry_mask,
    input  logic [159:0]  entry_row,
    input  logic [2047:0] entry_data,
    input  logic [191:0]  entry_clear_depth,
    output logic          advance,
    output logic          skip_next,

    output logic          write_enable,
    output logic [6:0]    write_address,
    output logic [63:0]   write_data,

    output logic          tile_valid,
    input  logic          tile_ready,
    output logic          tile_half,
    output logic [23:0]   tile_clear_depth,
    output logic [31:0]   tile_block_row,
    output logic [27:0]   tile_row_count,
    input  logic          half_read_done,
    input  logic          half_read_half,

    output logic          dropped
);

    logic [3:0]  mask;
    logic [19:0] row;
    logic        last;
    logic [3:0]  hits;
    logic [3:0]  taken;
    logic [3:0]  remaining;
    logic [3:0]  pick;
    logic [1:0]  pick_index;
    logic        pick_only;
    logic        write_half;
    logic [1:0]  half_busy;
    logic        may_write;
    logic        issue_span;
    logic        issue_close;
    logic        skip;
    logic        done_q;
    logic        done_half_q;

    logic        span_valid;
    logic        close_valid;
    logic [2:0]  token_entry;
    logic [31:0] token_select;
    logic [1:0]  token_row;
    logic [3:0]  token_row_select;
    logic        token_half;

    logic [63:0] span;
    logic [6:0]  count [4];
    logic [3:0]  current_block [4];
    logic [4:0]  next_block;
    logic [31:0] owner;
    logic [6:0]  row_count;
    logic        new_block;
    logic        slot_found;
    logic [3:0]  block;
    logic        allocate_clk;
    logic        write_clk;
    logic        handoff_clk;

    // Current ring entry
    assign mask = entry_mask[4*pointer +: 4];
    assign row = entry_row[20*pointer +: 20];
    assign last = entry_last[pointer];

    always_comb begin
        for (int k = 0; k < 4; k++)
            hits[k] = mask[k] & (row[5*k +: 3] == BANK[2:0]);
    end

    assign remaining = hits & ~taken;

    always_comb begin
        pick = 4'b0000;
        pick_index = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (remaining[k]) begin
                pick = 4'b0000;
                pick[k] = 1'b1;
                pick_index = k[1:0];
            end
        end
    end

    assign pick_only = (remaining & ~pick) == 4'b0000;

    // Select stage
    // A marker needs an empty hand-off register, counting a marker still in
    // the write stage, because the write stage loads it without a check.
    assign may_write = ~half_busy[write_half];
    assign issue_span = available & (|remaining) & may_write;
    assign issue_close = available & ~(|remaining) & last & may_write & ~tile_valid & ~close_valid;
    assign skip = available & ~(|remaining) & ~last;
    assign advance = (issue_span & pick_only & ~last) | issue_close | skip;
    assign skip_next = advance & next_clear;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            taken <= 4'b0000;
            write_half <= 1'b0;
            half_busy <= 2'b00;
            span_valid <= 1'b0;
            close_valid <= 1'b0;
            done_q <= 1'b0;
            done_half_q <= 1'b0;
        end else begin
            if (advance)
                taken <= 4'b0000;
            else if (issue_span)
                taken <= taken | pick;
            if (issue_close)
                write_half <= ~write_half;
            for (int h = 0; h < 2; h++) begin
                if (issue_close && write_half == h[0])
                    half_busy[h] <= 1'b1;
                else if (done_q && done_half_q == h[0])
                    half_busy[h] <= 1'b0;
            end
            span_valid <= issue_span;
            close_valid <= issue_close;
            done_q <= half_read_done;
            done_half_q <= half_read_half;
        end
    end

    // The span and its row are selected one-hot in the write stage, so that
    // no decoder sits ahead of the 32-to-1 span select or the row's count.
    always_ff @(posedge clk) begin
        token_entry <= pointer;
        token_row <= row[5*pick_index + 3 +: 2];
        token_half <= write_half;
        for (int e = 0; e < 8; e++) begin
            for (int k = 0; k < 4; k++)
                token_select[4*e + k] <= (pointer == e[2:0]) & pick[k];
        end
        for (int r = 0; r < 4; r++)
            token_row_select[r] <= row[5*pick_index + 3 +: 2] == r[1:0];
    end

    // Token's span and row count
    always_comb begin
        span = 64'd0;
        for (int e = 0; e < 32; e++)
            span = span | (entry_data[64*e +: 64] & {64{token_select[e]}});
        row_count = 7'd0;
        for (int r = 0; r < 4; r++)
            row_count = row_count | (count[r] & {7{token_row_select[r]}});
    end

    // Slot allocation
    // The n-th span of a local row goes to slot n mod 4 of the row's latest
    // block, and a new block is taken whenever n mod 4 is 0.
    assign new_block = row_count[1:0] == 2'd0;
    assign slot_found = ~new_block | ~next_block[4];
    always_comb begin
        block = next_block[3:0];
        if (!new_block) begin
            block = 4'd0;
            for (int r = 0; r < 4; r++)
                block = block | (current_block[r] & {4{token_row_select[r]}});
        end
    end

    hsr_clock_gate u_allocate_gate (
        .clk         (clk),
        .enable      (span_valid | close_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
        if (!reset_n) begin
            for (int r = 0; r < 4; r++)
                count[r] <= 7'd0;
            next_block <= 5'd0;
            owner <= 32'h0;
        end else if (close_valid) begin
            for (int r = 0; r < 4; r++)
                count[r] <= 7'd0;
            next_block <= 5'd0;
        end else if (slot_found) begin
            for (int r = 0; r < 4; r++) begin
                if (token_row_select[r])
                    count[r] <= row_count + 7'd1;
            end
            if (new_block) begin
                next_block <= next_block + 5'd1;
                for (int r = 0; r < 4; r++) begin
                    if (token_row_select[r])
                        current_block[r] <= next_block[3:0];
                end
                // A decoded write, because the mutants check's simulator
                // misreads the shifted part-select that an indexed one becomes.
                for (int b = 0; b < 16; b++) begin
                    if (next_block[3:0] == b[3:0])
                        owner[2*b +: 2] <= token_row;
                end
            end
        end
    end

    // Bank write
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_enable <= 1'b0;
            dropped <= 1'b0;
        end else begin
            write_enable <= span_valid & slot_found;
            dropped <= span_valid & ~slot_found;
        end
    end

    hsr_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (span_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_address <= {token_half, block, row_count[1:0]};
        write_data <= span;
    end

    // Hand-off to the lane
    always_ff @(posedge clk) begin
        if (!reset_n)
            tile_valid <= 1'b0;
        else if (close_valid)
            tile_valid <= 1'b1;
        else if (tile_ready)
            tile_valid <= 1'b0;
    end

    hsr_clock_gate u_handoff_gate (
        .clk         (clk),
        .enable      (close_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (handoff_clk)
    );

    always_ff @(posedge handoff_clk) begin
        tile_half <= token_half;
        tile_clear_depth <= entry_clear_depth[24*token_entry +: 24];
        tile_block_row <= owner;
        for (int r = 0; r < 4; r++)
            tile_row_count[7*r +: 7] <= count[r];
    end

endmodule
