// Revision 3's change in the gate kinds of the spare groups
// Ports are bound to the release 1.2 database in rev3_spares.tsv. The spare
// flip-flops that hold first_overflow_lane feed field_n back in.

module rev3_spares (
    input  [7:0] drop_n,
    input        overflow_n,
    input        clear_overflow_n,
    input        clear_seen_n,
    input        reset_active,
    input  [2:0] field_n,
    input        read_due,
    input        word_3,
    input        word_0_n,
    input        read_due_n,
    input        rdata_0_old,
    input        rdata_24_old,
    input        rdata_25_old,
    input        rdata_26_old,
    output [2:0] field_next,
    output       rdata_0,
    output       rdata_24,
    output       rdata_25,
    output       rdata_26
);

    wire clear_overflow;
    wire hold;
    wire hold_n;
    wire keep;
    wire load;
    wire reset_far;
    wire [2:0] field;
    wire [2:0] lane;
    wire any_01;
    wire any_23;
    wire any_45;
    wire any_67;
    wire clear_01;
    wire clear_45;
    wire low_clear;
    wire low_any;
    wire high_clear;
    wire low_clear_45;
    wire drop_0;
    wire drop_2;
    wire drop_4;
    wire drop_6;
    wire first_1;
    wire first_3;
    wire first_5;
    wire first_7;
    wire low_odd_n;
    wire high_odd_n;
    wire status_read_n;
    wire rdata_0_old_n;
    wire rdata_24_old_n;
    wire rdata_25_old_n;
    wire rdata_26_old_n;
    wire [2:0] field_far_n;

    // Hold while overflow stays set
    // hold = overflow & ~clear_pulse, with clear_pulse = clear_overflow & ~clear_seen
    INVx2_ASAP7_75t_R clear_overflow_inv (.A(clear_overflow_n), .Y(clear_overflow));
    AOI21x1_ASAP7_75t_R hold_gate (.A1(clear_overflow), .A2(clear_seen_n), .B(overflow_n), .Y(hold));
    INVx2_ASAP7_75t_R hold_inv (.A(hold), .Y(hold_n));
    // The status reset's flip-flop drives many loads already: a spare
    // BUFx4 takes the reset to the field's flip-flops.
    BUFx4_ASAP7_75t_R reset_far_buf (.A(reset_active), .Y(reset_far));
    NOR2x1_ASAP7_75t_R keep_gate (.A(hold_n), .B(reset_far), .Y(keep));
    NOR2x1_ASAP7_75t_R load_gate (.A(hold), .B(reset_far), .Y(load));

    // Lowest lane that drops
    NAND2x1_ASAP7_75t_R any_01_gate (.A(drop_n[0]), .B(drop_n[1]), .Y(any_01));
    NAND2x1_ASAP7_75t_R any_23_gate (.A(drop_n[2]), .B(drop_n[3]), .Y(any_23));
    NAND2x1_ASAP7_75t_R any_45_gate (.A(drop_n[4]), .B(drop_n[5]), .Y(any_45));
    NAND2x1_ASAP7_75t_R any_67_gate (.A(drop_n[6]), .B(drop_n[7]), .Y(any_67));
    INVx2_ASAP7_75t_R clear_01_inv (.A(any_01), .Y(clear_01));
    INVx2_ASAP7_75t_R clear_45_inv (.A(any_45), .Y(clear_45));
    NOR2x1_ASAP7_75t_R low_clear_gate (.A(any_01), .B(any_23), .Y(low_clear));
    INVx2_ASAP7_75t_R low_any_inv (.A(low_clear), .Y(low_any));
    NOR2x1_ASAP7_75t_R high_clear_gate (.A(any_45), .B(any_67), .Y(high_clear));
    NOR2x1_ASAP7_75t_R low_clear_45_gate (.A(low_any), .B(any_45), .Y(low_clear_45));

    NOR2x1_ASAP7_75t_R lane_2_gate (.A(low_any), .B(high_clear), .Y(lane[2]));
    AO22x1_ASAP7_75t_R lane_1_gate (.A1(low_clear_45), .A2(any_67), .B1(clear_01), .B2(any_23), .Y(lane[1]));

    INVx2_ASAP7_75t_R drop_0_inv (.A(drop_n[0]), .Y(drop_0));
    INVx2_ASAP7_75t_R drop_2_inv (.A(drop_n[2]), .Y(drop_2));
    INVx2_ASAP7_75t_R drop_4_inv (.A(drop_n[4]), .Y(drop_4));
    INVx2_ASAP7_75t_R drop_6_inv (.A(drop_n[6]), .Y(drop_6));
    NOR2x1_ASAP7_75t_R first_1_gate (.A(drop_0), .B(drop_n[1]), .Y(first_1));
    NOR2x1_ASAP7_75t_R first_3_gate (.A(drop_2), .B(drop_n[3]), .Y(first_3));
    NOR2x1_ASAP7_75t_R first_5_gate (.A(drop_4), .B(drop_n[5]), .Y(first_5));
    NOR2x1_ASAP7_75t_R first_7_gate (.A(drop_6), .B(drop_n[7]), .Y(first_7));
    AOI21x1_ASAP7_75t_R low_odd_gate (.A1(clear_01), .A2(first_3), .B(first_1), .Y(low_odd_n));
    AOI21x1_ASAP7_75t_R high_odd_gate (.A1(clear_45), .A2(first_7), .B(first_5), .Y(high_odd_n));
    OAI21x1_ASAP7_75t_R lane_0_gate (.A1(low_any), .A2(high_odd_n), .B(low_odd_n), .Y(lane[0]));

    // Next state, cleared by the core reset
    INVx2_ASAP7_75t_R field_0_inv (.A(field_n[0]), .Y(field[0]));
    INVx2_ASAP7_75t_R field_1_inv (.A(field_n[1]), .Y(field[1]));
    INVx2_ASAP7_75t_R field_2_inv (.A(field_n[2]), .Y(field[2]));
    AO22x1_ASAP7_75t_R field_0_next (.A1(keep), .A2(field[0]), .B1(load), .B2(lane[0]), .Y(field_next[0]));
    AO22x1_ASAP7_75t_R field_1_next (.A1(keep), .A2(field[1]), .B1(load), .B2(lane[1]), .Y(field_next[1]));
    AO22x1_ASAP7_75t_R field_2_next (.A1(keep), .A2(field[2]), .B1(load), .B2(lane[2]), .Y(field_next[2]));

    // Read data
    // The field crosses from the status logic to the read data registers
    // through a spare BUFx4 each, since a spare flip-flop's QN drove that
    // wire to 0.320 ns at SS (runs/r24_rev3_eco.rst).
    BUFx4_ASAP7_75t_R field_0_far (.A(field_n[0]), .Y(field_far_n[0]));
    BUFx4_ASAP7_75t_R field_1_far (.A(field_n[1]), .Y(field_far_n[1]));
    BUFx4_ASAP7_75t_R field_2_far (.A(field_n[2]), .Y(field_far_n[2]));
    // A read of STATUS loads the field into bits 26:24, and a read of ID
    // sets bit 0. Both add to the old next-state terms of those bits.
    NAND2x1_ASAP7_75t_R status_read_gate (.A(read_due), .B(word_3), .Y(status_read_n));
    INVx2_ASAP7_75t_R rdata_0_inv (.A(rdata_0_old), .Y(rdata_0_old_n));
    INVx2_ASAP7_75t_R rdata_24_inv (.A(rdata_24_old), .Y(rdata_24_old_n));
    INVx2_ASAP7_75t_R rdata_25_inv (.A(rdata_25_old), .Y(rdata_25_old_n));
    INVx2_ASAP7_75t_R rdata_26_inv (.A(rdata_26_old), .Y(rdata_26_old_n));
    OAI21x1_ASAP7_75t_R rdata_0_gate (.A1(read_due_n), .A2(word_0_n), .B(rdata_0_old_n), .Y(rdata_0));
    OAI21x1_ASAP7_75t_R rdata_24_gate (.A1(status_read_n), .A2(field_far_n[0]), .B(rdata_24_old_n), .Y(rdata_24));
    OAI21x1_ASAP7_75t_R rdata_25_gate (.A1(status_read_n), .A2(field_far_n[1]), .B(rdata_25_old_n), .Y(rdata_25));
    OAI21x1_ASAP7_75t_R rdata_26_gate (.A1(status_read_n), .A2(field_far_n[2]), .B(rdata_26_old_n), .Y(rdata_26));

endmodule
