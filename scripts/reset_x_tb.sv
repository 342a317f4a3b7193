// Control outputs known after reset, from an all-X start, and every
// register known when read once both resets have ended

`timescale 1ps/1ps

module reset_x_tb;

    localparam int PERIOD = 943;
    localparam int RESET_CYCLES = 16;
    localparam int AFTER_CYCLES = 64;

    logic clk = 1'b0;
    logic aclk = 1'b0;
    logic rst_n = 1'b0;
    logic aresetn = 1'b0;

    // Inputs idle, only the reset pins move
    wire          spn_ready;
    wire          res_valid;
    wire          res_last;
    wire  [127:0] res_data;
    wire          s_axi_awready;
    wire          s_axi_wready;
    wire  [1:0]   s_axi_bresp;
    wire          s_axi_bvalid;
    wire          s_axi_arready;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;
    wire          s_axi_rvalid;
    wire  [36:0]  scan_out;

    hsr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .spn_valid     (1'b0),
        .spn_ready     (spn_ready),
        .spn_last      (1'b0),
        .spn_mask      (4'h0),
        .spn_row       (20'h0),
        .spn_data      (256'h0),
        .res_valid     (res_valid),
        .res_ready     (1'b1),
        .res_last      (res_last),
        .res_data      (res_data),
        .s_axi_awaddr  (12'h0),
        .s_axi_awprot  (3'h0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'h0),
        .s_axi_wstrb   (4'h0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (araddr),
        .s_axi_arprot  (3'h0),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (37'h0),
        .scan_out      (scan_out)
    );

    // aclk is clk divided by two and rises with every second clk edge. Both
    // move in one statement, so neither domain sees the other's edge first.
    initial begin
        forever begin
            #(PERIOD / 2);
            {clk, aclk} = {1'b1, ~aclk};
            #(PERIOD / 2);
            clk = 1'b0;
        end
    end

    // Control outputs by domain
    // The lanes' handshakes are read through the hierarchy, as the lane is a
    // module of its own in both the RTL and the top's netlist.
    wire [4:0] axi_controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    wire [2:0] core_controls = {spn_ready, res_valid, res_last};
    wire [7:0] lane_tile_ready = {dut.u_lane7.tile_ready, dut.u_lane6.tile_ready, dut.u_lane5.tile_ready, dut.u_lane4.tile_ready,
                                  dut.u_lane3.tile_ready, dut.u_lane2.tile_ready, dut.u_lane1.tile_ready, dut.u_lane0.tile_ready};
    wire [7:0] lane_word_valid = {dut.u_lane7.word_valid, dut.u_lane6.word_valid, dut.u_lane5.word_valid, dut.u_lane4.word_valid,
                                  dut.u_lane3.word_valid, dut.u_lane2.word_valid, dut.u_lane1.word_valid, dut.u_lane0.word_valid};
    wire [7:0] lane_read_done = {dut.u_lane7.half_read_done, dut.u_lane6.half_read_done, dut.u_lane5.half_read_done, dut.u_lane4.half_read_done,
                                 dut.u_lane3.half_read_done, dut.u_lane2.half_read_done, dut.u_lane1.half_read_done, dut.u_lane0.half_read_done};
    wire [7:0] lane_extra_pass = {dut.u_lane7.extra_pass, dut.u_lane6.extra_pass, dut.u_lane5.extra_pass, dut.u_lane4.extra_pass,
                                  dut.u_lane3.extra_pass, dut.u_lane2.extra_pass, dut.u_lane1.extra_pass, dut.u_lane0.extra_pass};
    wire [7:0] lane_idle = {dut.u_lane7.idle, dut.u_lane6.idle, dut.u_lane5.idle, dut.u_lane4.idle,
                            dut.u_lane3.idle, dut.u_lane2.idle, dut.u_lane1.idle, dut.u_lane0.idle};

    int unknown = 0;
    int checks = 0;

    // Register reads on the configuration port
    logic [11:0] araddr = 12'h0;
    logic        arvalid = 1'b0;

    task automatic check(string name, logic [7:0] value, int width, int cycle);
        checks++;
        if ($isunknown(value)) begin
            if (unknown < 20)
                $display("cycle %0d: %s is %s", cycle, name, $sformatf("%b", value).substr(8 - width, 7));
            unknown++;
        end
    endtask

    // Once both resets have ended, each register from ID (0x00) to PASSES
    // (0x1C) is read once. Every bit read must be known, and STATUS[26:16]
    // (lane_overflow and first_overflow_lane, which read 0 in revision 1)
    // must read 0. Signals are set and sampled at falling aclk edges, so a
    // handshake is seen where the block takes it, at the next rising edge.
    bit reads_done = 1'b0;
    int reads = 0;
    initial begin : register_reads
        int waited;
        wait (aresetn === 1'b1);
        repeat (4) @(negedge aclk);
        for (int index = 0; index < 8; index++) begin
            araddr <= 12'(4 * index);
            arvalid <= 1'b1;
            waited = 0;
            do begin
                @(negedge aclk);
                waited++;
            end while (s_axi_arready !== 1'b1 && waited < 16);
            @(posedge aclk);
            arvalid <= 1'b0;
            waited = 0;
            do begin
                @(negedge aclk);
                waited++;
            end while (s_axi_rvalid !== 1'b1 && waited < 16);
            checks++;
            if (s_axi_rvalid !== 1'b1 || $isunknown(s_axi_rdata)) begin
                $display("read of 0x%02h: rvalid %b, rdata %b", 4 * index, s_axi_rvalid, s_axi_rdata);
                unknown++;
            end else if (index == 3 && s_axi_rdata[26:16] !== 11'd0) begin
                $display("read of STATUS: bits 26:16 are %b, not 0", s_axi_rdata[26:16]);
                unknown++;
            end else begin
                reads++;
                $display("read of 0x%02h: %08h", 4 * index, s_axi_rdata);
            end
            @(posedge aclk);
        end
        reads_done = 1'b1;
    end

    // Both resets are low from time 0, when everything else is X. rst_n
    // rises after 16 clk edges and aresetn after 16 aclk edges. From the end
    // of the first reset on, every output is sampled at each falling clk edge.
    initial begin
        automatic int release_cycle = 2 * RESET_CYCLES;
        for (int cycle = 1; cycle <= release_cycle + AFTER_CYCLES; cycle++) begin
            @(posedge clk);
            if (cycle == RESET_CYCLES)
                rst_n <= 1'b1;
            if (cycle == release_cycle)
                aresetn <= 1'b1;
            @(negedge clk);
            if (cycle >= RESET_CYCLES) begin
                check("spn_ready, res_valid, res_last", core_controls, 3, cycle);
                check("lane tile_ready", lane_tile_ready, 8, cycle);
                check("lane word_valid", lane_word_valid, 8, cycle);
                check("lane half_read_done", lane_read_done, 8, cycle);
                check("lane extra_pass", lane_extra_pass, 8, cycle);
                check("lane idle", lane_idle, 8, cycle);
            end
            if (cycle >= release_cycle)
                check("s_axi awready, wready, bvalid, arready, rvalid", axi_controls, 5, cycle);
        end
        wait (reads_done);
        $display("rst_n released at clk edge %0d, aresetn at %0d, checked to %0d", RESET_CYCLES, release_cycle,
                 release_cycle + AFTER_CYCLES);
        $display("checks %0d, unknown %0d", checks, unknown);
        if (unknown)
            $error("control outputs unknown after reset");
        else
            $display("reset check passed");
        $finish;
    end

endmodule
