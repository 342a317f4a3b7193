// Beat ring between the span input and the eight bank writers.
// Every accepted beat that carries spans or closes a tile is stored once, and
// each bank writer walks the ring in order with its own pointer, taking only
// the spans of its bank. An entry is freed when all eight writers have passed
// it. room tells the input stage whether two more beats fit after this edge.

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
    output logic [15:0]   pointer,
    output logic [7:0]    available,

    output logic [3:0]    entry_last,
    output logic [15:0]   entry_mask,
    output logic [79:0]   entry_row,
    output logic [1023:0] entry_data,
    output logic [95:0]   entry_clear_depth
);

    localparam int ENTRIES = 4;

    logic [ENTRIES-1:0] occupied;
    logic [7:0]         passed [ENTRIES];
    logic [1:0]         head;
    logic [1:0]         tail;
    logic [2:0]         count;
    logic [2:0]         count_next;
    logic               retire;
    logic [1:0]         bank_pointer [8];
    logic [ENTRIES-1:0] entry_clk;

    // Occupancy
    assign retire = occupied[head] & (&passed[head]);
    assign count_next = count + {2'b00, beat_valid} - {2'b00, retire};
    assign room = count_next <= 3'd2;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
        end else begin
            count <= count_next;
            if (beat_valid)
                tail <= tail + 2'd1;
            if (retire)
                head <= head + 2'd1;
        end
    end

    // Per-entry state
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (!reset_n) begin
                occupied[e] <= 1'b0;
                passed[e] <= 8'h00;
            end else if (retire && head == e[1:0]) begin
                occupied[e] <= 1'b0;
                passed[e] <= 8'h00;
            end else begin
                if (beat_valid && tail == e[1:0])
                    occupied[e] <= 1'b1;
                for (int b = 0; b < 8; b++) begin
                    if (advance[b] && bank_pointer[b] == e[1:0])
                        passed[e][b] <= 1'b1;
                end
            end
        end
    end

    // Writer pointers
    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            if (!reset_n)
                bank_pointer[b] <= 2'd0;
            else if (advance[b])
                bank_pointer[b] <= bank_pointer[b] + 2'd1;
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            pointer[2*b +: 2] = bank_pointer[b];
            available[b] = occupied[bank_pointer[b]] & ~passed[bank_pointer[b]][b];
        end
    end

    // Entry storage
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        hsr_clock_gate u_gate (
            .clk         (clk),
            .enable      ((beat_valid & (tail == e)) | ~reset_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[e])
        );

        logic         last;
        logic [3:0]   mask;
        logic [19:0]  row;
        logic [255:0] data;
        logic [23:0]  clear_depth;

        always_ff @(posedge entry_clk[e]) begin
            last <= beat_last;
            mask <= beat_mask;
            row <= beat_row;
            data <= beat_data;
            clear_depth <= beat_clear_depth;
        end

        assign entry_last[e] = last;
        assign entry_mask[4*e +: 4] = mask;
        assign entry_row[20*e +: 20] = row;
        assign entry_data[256*e +: 256] = data;
        assign entry_clear_depth[24*e +: 24] = clear_depth;
    end

    // The ready rule keeps a full ring from being written
    always_ff @(posedge clk) begin
        if (reset_n)
            assert (!(beat_valid && count == 3'd4));
    end

endmodule
