// AXI4-Lite configuration slave on aclk.
// Address, data and read requests are taken into registers at the pins. A
// write updates the registers in the cycle after both halves are in, and
// bvalid follows one aclk cycle later, so the core on clk already sees the
// new CTRL and CLEAR_DEPTH when the response is given. A read returns the
// registers as they were before a write accepted at the same edge.

module hsr_config (
    input  logic        aclk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic [11:2] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:2] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        core_in_reset,
    input  logic [31:0] tiles,
    input  logic [31:0] spans,
    input  logic [31:0] drops,
    input  logic [31:0] passes,
    input  logic [3:0]  in_flight,
    input  logic        overflow,

    output logic        enable,
    output logic [23:0] clear_depth,
    output logic        clear_overflow
);

    localparam logic [31:0] IDENTIFIER = 32'h48535201;

    logic        address_taken;
    logic        data_taken;
    logic        address_held;
    logic        data_held;
    logic [9:0]  write_word;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        committed;
    logic        commit;
    logic        response_due;
    logic        write_control;
    logic        write_clear_depth;
    logic        write_status;
    logic        read_taken;
    logic        read_held;
    logic        read_due;
    logic [9:0]  read_word;
    logic [31:0] read_value;
    logic        core_reset;
    logic        config_clk;

    // Write address and data
    assign address_taken = s_axi_awvalid & s_axi_awready;
    assign data_taken = s_axi_wvalid & s_axi_wready;
    assign commit = address_held & data_held & ~committed;

    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            committed <= 1'b0;
            response_due <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
        end else if (s_axi_bvalid && s_axi_bready) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            committed <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
        end else begin
            if (address_taken)
                address_held <= 1'b1;
            if (data_taken)
                data_held <= 1'b1;
            if (commit)
                committed <= 1'b1;
            response_due <= commit;
            if (response_due)
                s_axi_bvalid <= 1'b1;
            s_axi_awready <= ~(address_held | address_taken);
            s_axi_wready <= ~(data_held | data_taken);
        end
    end

    always_ff @(posedge aclk) begin
        if (address_taken)
            write_word <= s_axi_awaddr[11:2];
        if (data_taken) begin
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    // Register writes
    assign write_control = commit & (write_word == 10'd1) & write_strobe[0];
    assign write_clear_depth = commit & (write_word == 10'd2) & (|write_strobe[2:0]);
    assign write_status = commit & (write_word == 10'd3) & write_strobe[1];

    hsr_clock_gate u_config_gate (
        .clk         (aclk),
        .enable      (write_control | write_clear_depth | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!reset_n) begin
            enable <= 1'b0;
            clear_depth <= 24'hFFFFFF;
        end else begin
            if (write_control)
                enable <= write_data[0];
            for (int b = 0; b < 3; b++) begin
                if (write_clear_depth && write_strobe[b])
                    clear_depth[8*b +: 8] <= write_data[8*b +: 8];
            end
        end
    end

    // Status bits on aclk
    // While the core is in reset core_reset is set, and that wins over a clear.
    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            core_reset <= 1'b0;
            clear_overflow <= 1'b0;
        end else begin
            core_reset <= (core_reset & ~(write_status & write_data[9])) | core_in_reset;
            clear_overflow <= write_status & write_data[8];
        end
    end

    // Reads
    assign read_taken = s_axi_arvalid & s_axi_arready;

    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            read_held <= 1'b0;
            read_due <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_arready <= 1'b0;
        end else if (s_axi_rvalid && s_axi_rready) begin
            read_held <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_arready <= 1'b1;
        end else begin
            if (read_taken)
                read_held <= 1'b1;
            read_due <= read_taken;
            if (read_due)
                s_axi_rvalid <= 1'b1;
            s_axi_arready <= ~(read_held | read_taken);
        end
    end

    always_ff @(posedge aclk) begin
        if (read_taken)
            read_word <= s_axi_araddr[11:2];
        if (read_due)
            s_axi_rdata <= read_value;
    end

    always_comb begin
        case (read_word)
            10'd0: read_value = IDENTIFIER;
            10'd1: read_value = {31'd0, enable};
            10'd2: read_value = {8'd0, clear_depth};
            10'd3: read_value = {22'd0, core_reset, overflow, in_flight, 3'b000, in_flight == 4'd0};
            10'd4: read_value = tiles;
            10'd5: read_value = spans;
            10'd6: read_value = drops;
            10'd7: read_value = passes;
            default: read_value = 32'd0;
        endcase
    end

endmodule
