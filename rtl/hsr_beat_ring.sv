// Beat ring between the span input and the eight bank writers.
// Every accepted beat that carries spans or closes a tile is stored once, and
// each bank writer walks the ring in order with its own pointer, taking only
// the spans of its bank. A writer can pass two entries in a cycle when the
// second has nothing for it, so it catches up on a beat that gave it two spans.
// An entry is freed when all eight writers have passed it, and room tells the
// input stage whether two more beats fit after this edge.

module hsr_beat_ring (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          scan_en,

    input  logic          beat_valid,
    input  logic          beat_last,
    input  logic [3:0]    beat_mask,
    input  logic [19:0]   beat_row,
    input  logic [255:0]  beat_data,
    input  logic [23:0]   beat_clear_depth,
    output logic          room,

    input  logic [7:0]    advance,
    input  logic [7:0]    skip_next,
    output logic [23:0]   pointer,
    output logic [7:0]    available,
    output logic [7:0]    next_clear,

    output logic [7:0]    entry_last,
    output logic [31:0]   entry_mask,
    output logic [159:0]  entry_row,
    output logic [2047:0] entry_data,
    output logic [191:0]  entry_clear_depth
);

    localparam int ENTRIES = 8;

    // Pointers carry a wrap bit to tell a writer that has passed every entry
    // of a full ring from one that has not yet started on the head.
    logic [3:0]   head;
    logic [3:0]   tail;
    logic [3:0]   count;
    logic [3:0]   count_next;
    logic         retire;
    logic [3:0]   bank_pointer [8];
    logic [3:0]   bank_next [8];
    logic [7:0]   beat_banks;
    logic [7:0]   entry_banks [ENTRIES];
    logic [ENTRIES-1:0] entry_clk;

    // Occupancy
    always_comb begin
        retire = head != tail;
        for (int b = 0; b < 8; b++)
            retire &= bank_pointer[b] != head;
    end

    assign count_next = count + {3'b000, beat_valid} - {3'b000, retire};
    assign room = count_next <= 4'(ENTRIES - 2);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 4'd0;
        end else begin
            count <= count_next;
            if (beat_valid)
                tail <= tail + 4'd1;
            if (retire)
                head <= head + 4'd1;
        end
    end

    // Writer pointers
    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            if (!reset_n)
                bank_pointer[b] <= 4'd0;
            else if (advance[b])
                bank_pointer[b] <= bank_pointer[b] + {2'b00, skip_next[b], ~skip_next[b]};
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bank_next[b] = bank_pointer[b] + 4'd1;
            pointer[3*b +: 3] = bank_pointer[b][2:0];
            available[b] = bank_pointer[b] != tail;
            next_clear[b] = (bank_next[b] != tail) & ~entry_banks[bank_next[b][2:0]][b] & ~entry_last[bank_next[b][2:0]];
        end
    end

    // Banks that a beat has spans for
    always_comb begin
        beat_banks = 8'h00;
        for (int k = 0; k < 4; k++) begin
            if (beat_mask[k])
                beat_banks[beat_row[5*k +: 3]] = 1'b1;
        end
    end

    // Entry storage
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        hsr_clock_gate u_gate (
            .clk         (clk),
            .enable      ((beat_valid & (tail[2:0] == e)) | ~reset_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[e])
        );

        logic         last;
        logic [7:0]   banks;
        logic [3:0]   mask;
        logic [19:0]  row;
        logic [255:0] data;
        logic [23:0]  clear_depth;

        always_ff @(posedge entry_clk[e]) begin
            last <= beat_last;
            banks <= beat_banks;
            mask <= beat_mask;
            row <= beat_row;
            data <= beat_data;
            clear_depth <= beat_clear_depth;
        end

        assign entry_last[e] = last;
        assign entry_banks[e] = banks;
        assign entry_mask[4*e +: 4] = mask;
        assign entry_row[20*e +: 20] = row;
        assign entry_data[256*e +: 256] = data;
        assign entry_clear_depth[24*e +: 24] = clear_depth;
    end

    // The ready rule keeps a full ring from being written
    always_ff @(posedge clk) begin
        if (reset_n)
            assert (!(beat_valid && count == 4'(ENTRIES)));
    end

endmodule
