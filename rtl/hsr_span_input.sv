// Span input stage.
// Beats are registered at the pins and passed to the beat ring in the next
// cycle; beats that carry no span and do not close a tile go no further.
// spn_ready is a register set one cycle ahead from the ring's room, and from
// enable only between tiles. The clear depth is sampled with a tile's first
// beat and travels with its closing beat.

module hsr_span_input (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         spn_valid,
    input  logic         spn_last,
    input  logic [3:0]   spn_mask,
    input  logic [19:0]  spn_row,
    input  logic [255:0] spn_data,
    output logic         ready,

    input  logic         enable,
    input  logic [23:0]  clear_depth,
    input  logic         room,

    output logic         beat_valid,
    output logic         beat_last,
    output logic [3:0]   beat_mask,
    output logic [19:0]  beat_row,
    output logic [255:0] beat_data,
    output logic [23:0]  beat_clear_depth,

    output logic         tile_started,
    output logic [2:0]   spans_accepted
);

    logic         accept;
    logic         tile_open;
    logic         open_next;
    logic         held_valid;
    logic         held_first;
    logic         held_last;
    logic [3:0]   held_mask;
    logic [19:0]  held_row;
    logic [255:0] held_data;
    logic [23:0]  tile_clear_depth;
    logic         input_clk;
    logic         clear_clk;

    // Tile tracking at the pins
    assign accept = spn_valid & ready;
    assign open_next = accept ? ~spn_last : tile_open;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tile_open <= 1'b0;
            ready <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            tile_open <= open_next;
            ready <= room & (open_next | enable);
            held_valid <= accept;
        end
    end

    // Beat registers
    hsr_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (accept | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        held_first <= ~tile_open;
        held_last <= spn_last;
        held_mask <= spn_mask;
        held_row <= spn_row;
        held_data <= spn_data;
    end

    // Clear depth of the open tile
    hsr_clock_gate u_clear_gate (
        .clk         (clk),
        .enable      ((held_valid & held_first) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (clear_clk)
    );

    always_ff @(posedge clear_clk) begin
        tile_clear_depth <= clear_depth;
    end

    // To the beat ring
    assign beat_valid = held_valid & ((|held_mask) | held_last);
    assign beat_last = held_last;
    assign beat_mask = held_mask;
    assign beat_row = held_row;
    assign beat_data = held_data;
    assign beat_clear_depth = held_first ? clear_depth : tile_clear_depth;

    // Events
    assign tile_started = held_valid & held_first;
    assign spans_accepted = held_valid ? ({2'b00, held_mask[0]} + {2'b00, held_mask[1]} + {2'b00, held_mask[2]} + {2'b00, held_mask[3]}) : 3'd0;

endmodule
