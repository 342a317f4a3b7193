// Virden-HSR top level.
// Spans come in at the north pins, are binned by row into eight span banks
// and resolved by eight lanes. Their result words are gathered in two
// visibility buffers, one per tile in flight, and leave on the result port
// in tile order. Configuration and counters are reached over AXI4-Lite.

module hsr (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         aclk,
    input  logic         aresetn,

    input  logic         spn_valid,
    output logic         spn_ready,
    input  logic         spn_last,
    input  logic [3:0]   spn_mask,
    input  logic [19:0]  spn_row,
    input  logic [255:0] spn_data,

    output logic         res_valid,
    input  logic         res_ready,
    output logic         res_last,
    output logic [127:0] res_data,

    input  logic [11:0]  s_axi_awaddr,
    input  logic [2:0]   s_axi_awprot,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic [2:0]   s_axi_arprot,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [36:0]  scan_in,
    output logic [36:0]  scan_out
);

    logic          core_reset_n;
    logic          core_port_enable;
    logic          axi_reset_n;
    logic          axi_port_enable;
    logic [7:0]    lane_reset_n;
    logic          input_reset_n;
    logic          ring_reset_n;
    logic [7:0]    writer_reset_n;
    logic          collector_reset_n;
    logic          readout_reset_n;
    logic          status_reset_n;

    logic          input_ready;
    logic          enable;
    logic [23:0]   clear_depth;
    logic          ring_room;
    logic          beat_valid;
    logic          beat_last;
    logic [3:0]    beat_mask;
    logic [19:0]   beat_row;
    logic [255:0]  beat_data;
    logic [23:0]   beat_clear_depth;
    logic          tile_started;
    logic [2:0]    spans_accepted;

    logic [7:0]    advance;
    logic [7:0]    skip_next;
    logic [23:0]   pointer;
    logic [7:0]    available;
    logic [7:0]    next_clear;
    logic [7:0]    entry_last;
    logic [31:0]   entry_mask;
    logic [159:0]  entry_row;
    logic [2047:0] entry_data;
    logic [191:0]  entry_clear_depth;

    logic [7:0]    bank_write_enable;
    logic [55:0]   bank_write_address;
    logic [511:0]  bank_write_data;
    logic [7:0]    bank_read_enable;
    logic [55:0]   bank_read_address;
    logic [511:0]  bank_read_data;
    logic [7:0]    dropped;

    logic [7:0]    tile_valid;
    logic [7:0]    tile_ready;
    logic [7:0]    tile_half;
    logic [191:0]  tile_clear_depth;
    logic [255:0]  tile_block_row;
    logic [223:0]  tile_row_count;
    logic [7:0]    half_read_done;
    logic [7:0]    half_read_half;
    logic [7:0]    word_valid;
    logic [7:0]    word_ready;
    logic [7:0]    word_half;
    logic [23:0]   word_index;
    logic [1663:0] word_data;
    logic [7:0]    extra_pass;
    logic [31:0]   lane_scan_in;
    logic [31:0]   lane_scan_out;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]    lane_idle;
    logic [4:0]    top_scan_in;
    logic [9:0]    axi_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [1:0]    collect_write;
    logic [5:0]    collect_address;
    logic [255:0]  collect_data;
    logic [1:0]    buffer_full;
    logic [1:0]    buffer_release;
    logic [1:0]    buffer_read;
    logic [5:0]    read_address;
    logic [255:0]  buffer0_data;
    logic [255:0]  buffer1_data;
    logic          result_valid;
    logic          tile_sent;

    logic [31:0]   tiles;
    logic [31:0]   spans;
    logic [31:0]   drops;
    logic [31:0]   passes;
    logic [3:0]    in_flight;
    logic          overflow;
    logic          clear_overflow;
    logic          axi_awready;
    logic          axi_wready;
    logic          axi_bvalid;
    logic          axi_arready;
    logic          axi_rvalid;

    // Resets
    hsr_reset_sync u_core_reset (
        .clk         (clk),
        .reset_pin_n (rst_n),
        .test_mode   (test_mode),
        .reset_n     (core_reset_n),
        .port_enable (core_port_enable)
    );

    hsr_reset_sync u_axi_reset (
        .clk         (aclk),
        .reset_pin_n (aresetn),
        .test_mode   (test_mode),
        .reset_n     (axi_reset_n),
        .port_enable (axi_port_enable)
    );

    // The core's reset is registered once more for each unit and lane to
    // keep its fanout low. Ports stay low meanwhile, because the handshake
    // registers are still cleared.
    always_ff @(posedge clk) begin
        lane_reset_n <= {8{core_reset_n}};
        input_reset_n <= core_reset_n;
        ring_reset_n <= core_reset_n;
        writer_reset_n <= {8{core_reset_n}};
        collector_reset_n <= core_reset_n;
        readout_reset_n <= core_reset_n;
        status_reset_n <= core_reset_n;
    end

    // Span input and beat ring
    hsr_span_input u_span_input (
        .clk              (clk),
        .reset_n          (input_reset_n),
        .scan_en          (scan_en),
        .spn_valid        (spn_valid),
        .spn_last         (spn_last),
        .spn_mask         (spn_mask),
        .spn_row          (spn_row),
        .spn_data         (spn_data),
        .ready            (input_ready),
        .enable           (enable),
        .clear_depth      (clear_depth),
        .room             (ring_room),
        .beat_valid       (beat_valid),
        .beat_last        (beat_last),
        .beat_mask        (beat_mask),
        .beat_row         (beat_row),
        .beat_data        (beat_data),
        .beat_clear_depth (beat_clear_depth),
        .tile_started     (tile_started),
        .spans_accepted   (spans_accepted)
    );

    assign spn_ready = input_ready & core_port_enable;

    hsr_beat_ring u_beat_ring (
        .clk               (clk),
        .reset_n           (ring_reset_n),
        .scan_en           (scan_en),
        .beat_valid        (beat_valid),
        .beat_last         (beat_last),
        .beat_mask         (beat_mask),
        .beat_row          (beat_row),
        .beat_data         (beat_data),
        .beat_clear_depth  (beat_clear_depth),
        .room              (ring_room),
        .advance           (advance),
        .skip_next         (skip_next),
        .pointer           (pointer),
        .available         (available),
        .next_clear        (next_clear),
        .entry_last        (entry_last),
        .entry_mask        (entry_mask),
        .entry_row         (entry_row),
        .entry_data        (entry_data),
        .entry_clear_depth (entry_clear_depth)
    );
    // Lane 0: bank writer, span bank and lane
    hsr_bank_writer #(
        .BANK (0)
    ) u_writer0 (
        .clk               (clk),
        .reset_n           (writer_reset_n[0]),
        .scan_en           (scan_en),
        .pointer           (pointer[2:0]),
        .available         (available[0]),
        .next_clear        (next_clear[0]),
        .entry_last        (entry_last),
        .entry_mask        (entry_mask),
        .entry_row         (entry_row),
        .entry_data        (entry_data),
        .entry_clear_depth (entry_clear_depth),
        .advance           (advance[0]),
        .skip_next         (skip_next[0]),
        .write_enable      (bank_write_enable[0]),
        .write_address     (bank_write_address[6:0]),
        .write_data        (bank_write_data[63:0]),
        .tile_valid        (tile_valid[0]),
        .tile_ready        (tile_ready[0]),
        .tile_half         (tile_half[0]),
        .tile_clear_depth  (tile_clear_depth[23:0]),
        .tile_block_row    (tile_block_row[31:0]),
        .tile_row_count    (tile_row_count[27:0]),
        .half_read_done    (half_read_done[0]),
        .half_read_half    (half_read_half[0]),
        .dropped           (dropped[0])
    );

    hsr_span_bank u_bank0 (
        .clk           (clk),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[6:0]),
        .write_data    (bank_write_data[63:0]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[6:0]),
        .read_data     (bank_read_data[63:0])
    );

    hsr_lane u_lane0 (
        .clk               (clk),
        .rst_n             (lane_reset_n[0]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (lane_scan_in[3:0]),
        .scan_out          (lane_scan_out[3:0]),
        .tile_valid        (tile_valid[0]),
        .tile_ready        (tile_ready[0]),
        .tile_half         (tile_half[0]),
        .tile_clear_depth  (tile_clear_depth[23:0]),
        .tile_block_row    (tile_block_row[31:0]),
        .tile_row_count    (tile_row_count[27:0]),
        .bank_read_enable  (bank_read_enable[0]),
        .bank_read_address (bank_read_address[6:0]),
        .bank_read_data    (bank_read_data[63:0]),
        .half_read_done    (half_read_done[0]),
        .half_read_half    (half_read_half[0]),
        .word_valid        (word_valid[0]),
        .word_ready        (word_ready[0]),
        .word_half         (word_half[0]),
        .word_index        (word_index[2:0]),
        .word_data         (word_data[207:0]),
        .extra_pass        (extra_pass[0]),
        .idle              (lane_idle[0])
    );
    // Lane 1: bank writer, span bank and lane
    hsr_bank_writer #(
        .BANK (1)
    ) u_writer1 (
        .clk               (clk),
        .reset_n           (writer_reset_n[1]),
        .scan_en           (scan_en),
        .pointer           (pointer[5:3]),
        .available         (available[1]),
        .next_clear        (next_clear[1]),
        .entry_last        (entry_last),
        .entry_mask        (entry_mask),
        .entry_row         (entry_row),
        .entry_data        (entry_data),
        .entry_clear_depth (entry_clear_depth),
        .advance           (advance[1]),
        .skip_next         (skip_next[1]),
        .write_enable      (bank_write_enable[1]),
        .write_address     (bank_write_address[13:7]),
        .write_data        (bank_write_data[127:64]),
        .tile_valid        (tile_valid[1]),
        .tile_ready        (tile_ready[1]),
        .tile_half         (tile_half[1]),
        .tile_clear_depth  (tile_clear_depth[47:24]),
        .tile_block_row    (tile_block_row[63:32]),
        .tile_row_count    (tile_row_count[55:28]),
        .half_read_done    (half_read_done[1]),
        .half_read_half    (half_read_half[1]),
        .dropped           (dropped[1])
    );

    hsr_span_bank u_bank1 (
        .clk           (clk),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[13:7]),
        .write_data    (bank_write_data[127:64]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[13:7]),
        .read_data     (bank_read_data[127:64])
    );

    hsr_lane u_lane1 (
        .clk               (clk),
        .rst_n             (lane_reset_n[1]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (lane_scan_in[7:4]),
        .scan_out          (lane_scan_out[7:4]),
        .tile_valid        (tile_valid[1]),
        .tile_ready        (tile_ready[1]),
        .tile_half         (tile_half[1]),
        .tile_clear_depth  (tile_clear_depth[47:24]),
        .tile_block_row    (tile_block_row[63:32]),
        .tile_row_count    (tile_row_count[55:28]),
        .bank_read_enable  (bank_read_enable[1]),
        .bank_read_address (bank_read_address[13:7]),
        .bank_read_data    (bank_read_data[127:64]),
        .half_read_done    (half_read_done[1]),
        .half_read_half    (half_read_half[1]),
        .word_valid        (word_valid[1]),
        .word_ready        (word_ready[1]),
        .word_half         (word_half[1]),
        .word_index        (word_index[5:3]),
        .word_data         (word_data[415:208]),
        .extra_pass        (extra_pass[1]),
        .idle              (lane_idle[1])
    );
    // Lane 2: bank writer, span bank and lane
    hsr_bank_writer #(
        .BANK (2)
    ) u_writer2 (
        .clk               (clk),
        .reset_n           (writer_reset_n[2]),
        .scan_en           (scan_en),
        .pointer           (pointer[8:6]),
        .available         (available[2]),
        .next_clear        (next_clear[2]),
        .entry_last        (entry_last),
        .entry_mask        (entry_mask),
        .entry_row         (entry_row),
        .entry_data        (entry_data),
        .entry_clear_depth (entry_clear_depth),
        .advance           (advance[2]),
        .skip_next         (skip_next[2]),
        .write_enable      (bank_write_enable[2]),
        .write_address     (bank_write_address[20:14]),
        .write_data        (bank_write_data[191:128]),
        .tile_valid        (tile_valid[2]),
        .tile_ready        (tile_ready[2]),
        .tile_half         (tile_half[2]),
        .tile_clear_depth  (tile_clear_depth[71:48]),
        .tile_block_row    (tile_block_row[95:64]),
        .tile_row_count    (tile_row_count[83:56]),
        .half_read_done    (half_read_done[2]),
        .half_read_half    (half_read_half[2]),
        .dropped           (dropped[2])
    );

    hsr_span_bank u_bank2 (
        .clk           (clk),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[20:14]),
        .write_data    (bank_write_data[191:128]),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[20:14]),
        .read_data     (bank_read_data[191:128])
    );

    hsr_lane u_lane2 (
        .clk               (clk),
        .rst_n             (lane_reset_n[2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (lane_scan_in[11:8]),
        .scan_out          (lane_scan_out[11:8]),
        .tile_valid        (tile_valid[2]),
        .tile_ready        (tile_ready[2]),
        .tile_half         (tile_half[2]),
        .tile_clear_depth  (tile_clear_depth[71:48]),
        .tile_block_row    (tile_block_row[95:64]),
        .tile_row_count    (tile_row_count[83:56]),
        .bank_read_enable  (bank_read_enable[2]),
        .bank_read_address (bank_read_address[20:14]),
        .bank_read_data    (bank_read_data[191:128]),
        .half_read_done    (half_read_done[2]),
        .half_read_half    (half_read_half[2]),
        .word_valid        (word_valid[2]),
        .word_ready        (word_ready[2]),
        .word_half         (word_half[2]),
        .word_index        (word_index[8:6]),
        .word_data         (word_data[623:416]),
        .extra_pass        (extra_pass[2]),
        .idle              (lane_idle[2])
    );
    // Lane 3: bank writer, span bank and lane
    hsr_bank_writer #(
        .BANK (3)
    ) u_writer3 (
        .clk               (clk),
        .reset_n           (writer_reset_n[3]),
        .scan_en           (scan_en),
        .pointer           (pointer[11:9]),
        .available         (available[3]),
        .next_clear        (next_clear[3]),
        .entry_last        (entry_last),
        .entry_mask        (entry_mask),
        .entry_row         (entry_row),
        .entry_data        (entry_data),
        .entry_clear_depth (entry_clear_depth),
        .advance           (advance[3]),
        .skip_next         (skip_next[3]),
        .write_enable      (bank_write_enable[3]),
        .write_address     (bank_write_address[27:21]),
        .write_data        (bank_write_data[255:192]),
        .tile_valid        (tile_valid[3]),
        .tile_ready        (tile_ready[3]),
        .tile_half         (tile_half[3]),
        .tile_clear_depth  (tile_clear_depth[95:72]),
        .tile_block_row    (tile_block_row[127:96]),
        .tile_row_count    (tile_row_count[111:84]),
        .half_read_done    (half_read_done[3]),
        .half_read_half    (half_read_half[3]),
        .dropped           (dropped[3])
    );

    hsr_span_bank u_bank3 (
        .clk           (clk),
        .write_enable  (bank_write_enable[3]),
        .write_address (bank_write_address[27:21]),
        .write_data    (bank_write_data[255:192]),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[27:21]),
        .read_data     (bank_read_data[255:192])
    );

    hsr_lane u_lane3 (
        .clk               (clk),
        .rst_n             (lane_reset_n[3]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (lane_scan_in[15:12]),
        .scan_out          (lane_scan_out[15:12]),
        .tile_valid        (tile_valid[3]),
        .tile_ready        (tile_ready[3]),
        .tile_half         (tile_half[3]),
        .tile_clear_depth  (tile_clear_depth[95:72]),
        .tile_block_row    (tile_block_row[127:96]),
        .tile_row_count    (tile_row_count[111:84]),
        .bank_read_enable  (bank_read_enable[3]),
        .bank_read_address (bank_read_address[27:21]),
        .bank_read_data    (bank_read_data[255:192]),
        .half_read_done    (half_read_done[3]),
        .half_read_half    (half_read_half[3]),
        .word_valid        (word_valid[3]),
        .word_ready        (word_ready[3]),
        .word_half         (word_half[3]),
        .word_index        (word_index[11:9]),
        .word_data         (word_data[831:624]),
        .extra_pass        (extra_pass[3]),
        .idle              (lane_idle[3])
    );
    // Lane 4: bank writer, span bank and lane
    hsr_bank_writer #(
        .BANK (4)
    ) u_writer4 (
        .clk               (clk),
        .reset_n           (writer_reset_n[4]),
        .scan_en           (scan_en),
        .pointer           (pointer[14:12]),
        .available         (available[4]),
        .next_clear        (next_clear[4]),
        .entry_last        (entry_last),
        .entry_mask        (entry_mask),
        .entry_row         (entry_row),
        .entry_data        (entry_data),
        .entry_clear_depth (entry_clear_depth),
        .advance           (advance[4]),
        .skip_next         (skip_next[4]),
        .write_enable      (bank_write_enable[4]),
        .write_address     (bank_write_address[34:28]),
        .write_data        (bank_write_data[319:256]),
        .tile_valid        (tile_valid[4]),
        .tile_ready        (tile_ready[4]),
        .tile_half         (tile_half[4]),
        .tile_clear_depth  (tile_clear_depth[119:96]),
        .tile_block_row    (tile_block_row[159:128]),
        .tile_row_count    (tile_row_count[139:112]),
        .half_read_done    (half_read_done[4]),
        .half_read_half    (half_read_half[4]),
        .dropped           (dropped[4])
    );

    hsr_span_bank u_bank4 (
        .clk           (clk),
        .write_enable  (bank_write_enable[4]),
        .write_address (bank_write_address[34:28]),
        .write_data    (bank_write_data[319:256]),
        .read_enable   (bank_read_enable[4]),
        .read_address  (bank_read_address[34:28]),
        .read_data     (bank_read_data[319:256])
    );

    hsr_lane u_lane4 (
        .clk               (clk),
        .rst_n             (lane_reset_n[4]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (lane_scan_in[19:16]),
        .scan_out          (lane_scan_out[19:16]),
        .tile_valid        (tile_valid[4]),
        .tile_ready        (tile_ready[4]),
        .tile_half         (tile_half[4]),
        .tile_clear_depth  (tile_clear_depth[119:96]),
        .tile_block_row    (tile_block_row[159:128]),
        .tile_row_count    (tile_row_count[139:112]),
        .bank_read_enable  (bank_read_enable[4]),
        .bank_read_address (bank_read_address[34:28]),
        .bank_read_data    (bank_read_data[319:256]),
        .half_read_done    (half_read_done[4]),
        .half_read_half    (half_read_half[4]),
        .word_valid        (word_valid[4]),
        .word_ready        (word_ready[4]),
        .word_half         (word_half[4]),
        .word_index        (word_index[14:12]),
        .word_data         (word_data[1039:832]),
        .extra_pass        (extra_pass[4]),
        .idle              (lane_idle[4])
    );
    // Lane 5: bank writer, span bank and lane
    hsr_bank_writer #(
        .BANK (5)
    ) u_writer5 (
        .clk               (clk),
        .reset_n           (writer_reset_n[5]),
        .scan_en           (scan_en),
        .pointer           (pointer[17:15]),
        .available         (available[5]),
        .next_clear        (next_clear[5]),
        .entry_last        (entry_last),
        .entry_mask        (entry_mask),
        .entry_row         (entry_row),
        .entry_data        (entry_data),
        .entry_clear_depth (entry_clear_depth),
        .advance           (advance[5]),
        .skip_next         (skip_next[5]),
        .write_enable      (bank_write_enable[5]),
        .write_address     (bank_write_address[41:35]),
        .write_data        (bank_write_data[383:320]),
        .tile_valid        (tile_valid[5]),
        .tile_ready        (tile_ready[5]),
        .tile_half         (tile_half[5]),
        .tile_clear_depth  (tile_clear_depth[143:120]),
        .tile_block_row    (tile_block_row[191:160]),
        .tile_row_count    (tile_row_count[167:140]),
        .half_read_done    (half_read_done[5]),
        .half_read_half    (half_read_half[5]),
        .dropped           (dropped[5])
    );

    hsr_span_bank u_bank5 (
        .clk           (clk),
        .write_enable  (bank_write_enable[5]),
        .write_address (bank_write_address[41:35]),
        .write_data    (bank_write_data[383:320]),
        .read_enable   (bank_read_enable[5]),
        .read_address  (bank_read_address[41:35]),
        .read_data     (bank_read_data[383:320])
    );

    hsr_lane u_lane5 (
        .clk               (clk),
        .rst_n             (lane_reset_n[5]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (lane_scan_in[23:20]),
        .scan_out          (lane_scan_out[23:20]),
        .tile_valid        (tile_valid[5]),
        .tile_ready        (tile_ready[5]),
        .tile_half         (tile_half[5]),
        .tile_clear_depth  (tile_clear_depth[143:120]),
        .tile_block_row    (tile_block_row[191:160]),
        .tile_row_count    (tile_row_count[167:140]),
        .bank_read_enable  (bank_read_enable[5]),
        .bank_read_address (bank_read_address[41:35]),
        .bank_read_data    (bank_read_data[383:320]),
        .half_read_done    (half_read_done[5]),
        .half_read_half    (half_read_half[5]),
        .word_valid        (word_valid[5]),
        .word_ready        (word_ready[5]),
        .word_half         (word_half[5]),
        .word_index        (word_index[17:15]),
        .word_data         (word_data[1247:1040]),
        .extra_pass        (extra_pass[5]),
        .idle              (lane_idle[5])
    );
    // Lane 6: bank writer, span bank and lane
    hsr_bank_writer #(
        .BANK (6)
    ) u_writer6 (
        .clk               (clk),
        .reset_n           (writer_reset_n[6]),
        .scan_en           (scan_en),
        .pointer           (pointer[20:18]),
        .available         (available[6]),
        .next_clear        (next_clear[6]),
        .entry_last        (entry_last),
        .entry_mask        (entry_mask),
        .entry_row         (entry_row),
        .entry_data        (entry_data),
        .entry_clear_depth (entry_clear_depth),
        .advance           (advance[6]),
        .skip_next         (skip_next[6]),
        .write_enable      (bank_write_enable[6]),
        .write_address     (bank_write_address[48:42]),
        .write_data        (bank_write_data[447:384]),
        .tile_valid        (tile_valid[6]),
        .tile_ready        (tile_ready[6]),
        .tile_half         (tile_half[6]),
        .tile_clear_depth  (tile_clear_depth[167:144]),
        .tile_block_row    (tile_block_row[223:192]),
        .tile_row_count    (tile_row_count[195:168]),
        .half_read_done    (half_read_done[6]),
        .half_read_half    (half_read_half[6]),
        .dropped           (dropped[6])
    );

    hsr_span_bank u_bank6 (
        .clk           (clk),
        .write_enable  (bank_write_enable[6]),
        .write_address (bank_write_address[48:42]),
        .write_data    (bank_write_data[447:384]),
        .read_enable   (bank_read_enable[6]),
        .read_address  (bank_read_address[48:42]),
        .read_data     (bank_read_data[447:384])
    );

    hsr_lane u_lane6 (
        .clk               (clk),
        .rst_n             (lane_reset_n[6]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (lane_scan_in[27:24]),
        .scan_out          (lane_scan_out[27:24]),
        .tile_valid        (tile_valid[6]),
        .tile_ready        (tile_ready[6]),
        .tile_half         (tile_half[6]),
        .tile_clear_depth  (tile_clear_depth[167:144]),
        .tile_block_row    (tile_block_row[223:192]),
        .tile_row_count    (tile_row_count[195:168]),
        .bank_read_enable  (bank_read_enable[6]),
        .bank_read_address (bank_read_address[48:42]),
        .bank_read_data    (bank_read_data[447:384]),
        .half_read_done    (half_read_done[6]),
        .half_read_half    (half_read_half[6]),
        .word_valid        (word_valid[6]),
        .word_ready        (word_ready[6]),
        .word_half         (word_half[6]),
        .word_index        (word_index[20:18]),
        .word_data         (word_data[1455:1248]),
        .extra_pass        (extra_pass[6]),
        .idle              (lane_idle[6])
    );
    // Lane 7: bank writer, span bank and lane
    hsr_bank_writer #(
        .BANK (7)
    ) u_writer7 (
        .clk               (clk),
        .reset_n           (writer_reset_n[7]),
        .scan_en           (scan_en),
        .pointer           (pointer[23:21]),
        .available         (available[7]),
        .next_clear        (next_clear[7]),
        .entry_last        (entry_last),
        .entry_mask        (entry_mask),
        .entry_row         (entry_row),
        .entry_data        (entry_data),
        .entry_clear_depth (entry_clear_depth),
        .advance           (advance[7]),
        .skip_next         (skip_next[7]),
        .write_enable      (bank_write_enable[7]),
        .write_address     (bank_write_address[55:49]),
        .write_data        (bank_write_data[511:448]),
        .tile_valid        (tile_valid[7]),
        .tile_ready        (tile_ready[7]),
        .tile_half         (tile_half[7]),
        .tile_clear_depth  (tile_clear_depth[191:168]),
        .tile_block_row    (tile_block_row[255:224]),
        .tile_row_count    (tile_row_count[223:196]),
        .half_read_done    (half_read_done[7]),
        .half_read_half    (half_read_half[7]),
        .dropped           (dropped[7])
    );

    hsr_span_bank u_bank7 (
        .clk           (clk),
        .write_enable  (bank_write_enable[7]),
        .write_address (bank_write_address[55:49]),
        .write_data    (bank_write_data[511:448]),
        .read_enable   (bank_read_enable[7]),
        .read_address  (bank_read_address[55:49]),
        .read_data     (bank_read_data[511:448])
    );

    hsr_lane u_lane7 (
        .clk               (clk),
        .rst_n             (lane_reset_n[7]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (lane_scan_in[31:28]),
        .scan_out          (lane_scan_out[31:28]),
        .tile_valid        (tile_valid[7]),
        .tile_ready        (tile_ready[7]),
        .tile_half         (tile_half[7]),
        .tile_clear_depth  (tile_clear_depth[191:168]),
        .tile_block_row    (tile_block_row[255:224]),
        .tile_row_count    (tile_row_count[223:196]),
        .bank_read_enable  (bank_read_enable[7]),
        .bank_read_address (bank_read_address[55:49]),
        .bank_read_data    (bank_read_data[511:448]),
        .half_read_done    (half_read_done[7]),
        .half_read_half    (half_read_half[7]),
        .word_valid        (word_valid[7]),
        .word_ready        (word_ready[7]),
        .word_half         (word_half[7]),
        .word_index        (word_index[23:21]),
        .word_data         (word_data[1663:1456]),
        .extra_pass        (extra_pass[7]),
        .idle              (lane_idle[7])
    );
    // Collector and visibility buffers
    hsr_collector u_collector (
        .clk            (clk),
        .reset_n        (collector_reset_n),
        .scan_en        (scan_en),
        .word_valid     (word_valid),
        .word_ready     (word_ready),
        .word_half      (word_half),
        .word_index     (word_index),
        .word_data      (word_data),
        .buffer_write   (collect_write),
        .buffer_address (collect_address),
        .buffer_data    (collect_data),
        .buffer_full    (buffer_full),
        .buffer_release (buffer_release)
    );

    hsr_vis_buffer u_vis0 (
        .clk          (clk),
        .enable       (collect_write[0] | buffer_read[0]),
        .write_enable (collect_write[0]),
        .address      (collect_write[0] ? collect_address : read_address),
        .write_data   (collect_data),
        .read_data    (buffer0_data)
    );

    hsr_vis_buffer u_vis1 (
        .clk          (clk),
        .enable       (collect_write[1] | buffer_read[1]),
        .write_enable (collect_write[1]),
        .address      (collect_write[1] ? collect_address : read_address),
        .write_data   (collect_data),
        .read_data    (buffer1_data)
    );

    // Readout
    hsr_readout u_readout (
        .clk            (clk),
        .reset_n        (readout_reset_n),
        .scan_en        (scan_en),
        .buffer_full    (buffer_full),
        .buffer_release (buffer_release),
        .buffer_read    (buffer_read),
        .buffer_address (read_address),
        .buffer0_data   (buffer0_data),
        .buffer1_data   (buffer1_data),
        .res_valid      (result_valid),
        .res_ready      (res_ready),
        .res_last       (res_last),
        .res_data       (res_data),
        .tile_sent      (tile_sent)
    );

    assign res_valid = result_valid & core_port_enable;

    // Counters and configuration
    hsr_status u_status (
        .clk            (clk),
        .reset_n        (status_reset_n),
        .scan_en        (scan_en),
        .tile_started   (tile_started),
        .tile_sent      (tile_sent),
        .spans_accepted (spans_accepted),
        .dropped        (dropped),
        .extra_pass     (extra_pass),
        .clear_overflow (clear_overflow),
        .tiles          (tiles),
        .spans          (spans),
        .drops          (drops),
        .passes         (passes),
        .in_flight      (in_flight),
        .overflow       (overflow)
    );

    hsr_config u_config (
        .aclk           (aclk),
        .reset_n        (axi_reset_n),
        .scan_en        (scan_en),
        .s_axi_awaddr   (s_axi_awaddr[11:2]),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (axi_wready),
        .s_axi_bvalid   (axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr[11:2]),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rvalid   (axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .core_in_reset  (~core_reset_n),
        .tiles          (tiles),
        .spans          (spans),
        .drops          (drops),
        .passes         (passes),
        .in_flight      (in_flight),
        .overflow       (overflow),
        .enable         (enable),
        .clear_depth    (clear_depth),
        .clear_overflow (clear_overflow)
    );

    assign s_axi_awready = axi_awready & axi_port_enable;
    assign s_axi_wready = axi_wready & axi_port_enable;
    assign s_axi_bvalid = axi_bvalid & axi_port_enable;
    assign s_axi_arready = axi_arready & axi_port_enable;
    assign s_axi_rvalid = axi_rvalid & axi_port_enable;
    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;
    assign axi_unused = {s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

    // Lane scan stages
    // Each lane chain passes a register at its scan_in and scan_out pins, so
    // that a west lane's chain does not cross the die to the east edge in one
    // cycle. In functional mode the scan ports keep a budget of 30% of clk.
    always_ff @(posedge clk) begin
        lane_scan_in <= scan_in[31:0];
        scan_out[31:0] <= lane_scan_out;
    end

    // The top's own chains are stitched in the layout
    assign top_scan_in = scan_in[36:32];
    assign scan_out[36:32] = 5'b00000;

endmodule
