// Tile rate of one lane alone, with every word taken as soon as the handshake allows
`timescale 1ns / 1ps
module hsr_lane_rate_tb;

  localparam int LIMIT = 128;

  logic         clk;
  logic         rst_n;
  logic         tile_valid;
  logic         tile_ready;
  logic         tile_half;
  logic [31:0]  tile_block_row;
  logic [27:0]  tile_row_count;
  logic         bank_read_enable;
  logic [6:0]   bank_read_address;
  logic [63:0]  bank_read_data;
  logic         half_read_done;
  logic         half_read_half;
  logic         word_valid;
  logic         word_ready;
  logic         word_half;
  logic [2:0]   word_index;
  logic [207:0] word_data;
  logic         extra_pass;
  logic         idle;
  logic [3:0]   scan_out;

  hsr_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_half         (tile_half),
    .tile_clear_depth  (24'hFFFFFF),
    .tile_block_row    (tile_block_row),
    .tile_row_count    (tile_row_count),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .half_read_done    (half_read_done),
    .half_read_half    (half_read_half),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_half         (word_half),
    .word_index        (word_index),
    .word_data         (word_data),
    .extra_pass        (extra_pass),
    .idle              (idle)
  );

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  // Bank: both halves hold the same row layout with random spans
  logic [63:0] bank [128];

  always @(posedge clk)
    if (bank_read_enable)
      bank_read_data <= bank[bank_read_address];

  int rows[4];
  int tiles;
  int seed;
  int block;
  int first;
  int last;

  initial begin
    foreach (rows[r])
      if (!$value$plusargs($sformatf("row%0d=%%d", r), rows[r]))
        rows[r] = 16;
    if (!$value$plusargs("tiles=%d", tiles))
      tiles = 24;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Blocks of four slots in row order, as the write crossbar hands them out
    block = 0;
    tile_block_row = '0;
    foreach (rows[r])
      for (int n = 0; n < (rows[r] + 3) / 4; n++) begin
        if (block < 16)
          tile_block_row[2 * block +: 2] = 2'(r);
        block++;
      end
    if (block > 16)
      $fatal(1, "rows %0d %0d %0d %0d need %0d blocks of a half's 16", rows[0], rows[1], rows[2], rows[3], block);
    tile_row_count = {7'(rows[3]), 7'(rows[2]), 7'(rows[1]), 7'(rows[0])};

    foreach (bank[address]) begin
      first = $urandom_range(31, 0);
      last = $urandom_range(31, first);
      bank[address] = {12'($urandom), 18'($urandom_range(1024, 0) - 512), 24'($urandom_range(24'h800000, 24'h100000)),
                       5'(last), 5'(first)};
    end
  end

  // Reset and cycle count
  longint cycle;

  initial begin
    rst_n = 0;
    cycle = 0;
    repeat (20) @(posedge clk);
    rst_n <= 1;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Hand-off: a new tile in the other half right after each transfer, low at the next edge
  int offered;

  initial begin
    tile_valid = 0;
    tile_half = 0;
    offered = 0;
    wait (rst_n === 1'b1);
    repeat (10) @(posedge clk);
    forever begin
      @(posedge clk);
      if (tile_valid && tile_ready) begin
        tile_valid <= 0;
        tile_half <= ~tile_half;
        offered++;
      end else if (offered < tiles) begin
        tile_valid <= 1;
      end
    end
  end

  // Words: ready at every edge but the one after a transfer
  int words;
  longint tile_end[$];

  initial begin
    word_ready = 0;
    words = 0;
    forever begin
      @(posedge clk);
      if (word_valid && word_ready) begin
        words++;
        if (words % 8 == 0)
          tile_end.push_back(cycle);
      end
      word_ready <= !(word_valid && word_ready);
    end
  end

  // Mean interval between the last words of tiles 4 to the end, after the first tiles have filled the pipeline
  real mean;

  initial begin
    fork
      wait (tile_end.size() == tiles);
      begin
        #(200.0 * tiles * LIMIT);
        $display("ERROR: %0d of %0d tiles left", tile_end.size(), tiles);
        $display("BENCH FAIL");
        $finish;
      end
    join_any
    mean = real'(tile_end[tiles - 1] - tile_end[3]) / (tiles - 4);
    $display("FIGURE lane_tile_cycles %0d %0d %0d %0d %0.2f", rows[0], rows[1], rows[2], rows[3], mean);
    if (mean > LIMIT) begin
      $display("ERROR: rows %0d %0d %0d %0d take %0.2f cycles a tile, above %0d", rows[0], rows[1], rows[2], rows[3],
               mean, LIMIT);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
