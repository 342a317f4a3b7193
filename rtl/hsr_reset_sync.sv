// Reset synchronizer of one clock domain.
// Two of the kit's asynchronous set/reset flip-flops assert port_enable low
// as soon as the pin falls and release it on the second clock edge. Two
// ordinary flip-flops then give the logic reset, which asserts and releases
// synchronously. The domain's handshake outputs are held low until both have
// released. In test mode the pin drives the logic reset directly.

module hsr_reset_sync (
    input  logic clk,
    input  logic reset_pin_n,
    input  logic test_mode,
    output logic reset_n,
    output logic port_enable
);

    logic first_qn;
    logic second_qn;
    logic async_n;
    logic stage_n;
    logic logic_n;

    // Asynchronous stages
    // The first stage clears to QN = 1 and the second sets to QN = 0, so the
    // chain needs no inverter. A released reset reaches second_qn on the
    // second edge.
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (reset_pin_n),
        .SETN   (1'b1),
        .QN     (first_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (reset_pin_n),
        .QN     (second_qn)
    );

    assign async_n = test_mode ? reset_pin_n : second_qn;

    // Synchronous stages
    always_ff @(posedge clk) begin
        stage_n <= async_n;
        logic_n <= stage_n;
    end

    assign reset_n = test_mode ? reset_pin_n : logic_n;

    // Port enable
    // The bypass is left out here to keep the path from the second stage to
    // the pins short. In test mode it still follows the pin two edges late.
    assign port_enable = second_qn & logic_n;

endmodule
