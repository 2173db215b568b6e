// Linearized φ and η fit of one track of a pass, constants per mode in block RAM.
module track_fit (
    input  wire         clk,
    input  wire         stage_p3,           // first tick of each stage
    input  wire         stage_p4,
    input  wire         stage_p5,
    input  wire [3:0]   track_mode,         // P3 tick
    input  wire         track_anchor,       // P4 tick, 0 station 2, 1 station 3
    input  wire [3:0]   track_present,      // bit s-1 for station s
    input  wire [59:0]  track_phi,          // station s at [15s-1 -: 15], extended φ
    input  wire [19:0]  track_bend,         // station s at [5s-1 -: 5]
    input  wire         fit_write_enable,
    input  wire [3:0]   fit_write_mode,
    input  wire [143:0] fit_write_data,
    output reg  [11:0]  phi_fit,            // P6, held through P7
    output reg  [9:0]   eta_fit
);

    // CONSTANTS
    // The set of a pass is read once, at the edge that ends its P3 tick, and the block RAM
    // output holds it through the P4 tick. A write must therefore fall on an edge that is
    // not such a read edge, which the table commit keeps to the end of a P4 tick. Reads and
    // writes never meet on one edge, so no collision logic is generated.
    (* ram_style = "block", no_rw_check *)
    reg [143:0] constants [0:15];
    reg [143:0] constant_set;

    integer mode;
    initial
        for (mode = 0; mode < 16; mode = mode + 1)
            constants[mode] = 144'd0;

    always @(posedge clk) begin
        if (fit_write_enable)
            constants[fit_write_mode] <= fit_write_data;
        if (stage_p3)
            constant_set <= constants[track_mode];
    end

    wire signed [11:0] a_1   = constant_set[11:0];
    wire signed [11:0] a_2   = constant_set[23:12];
    wire signed [11:0] a_3   = constant_set[35:24];
    wire signed [11:0] a_4   = constant_set[47:36];
    wire signed [11:0] b_1   = constant_set[59:48];
    wire signed [11:0] b_2   = constant_set[71:60];
    wire signed [11:0] b_3   = constant_set[83:72];
    wire signed [11:0] b_4   = constant_set[95:84];
    wire signed [11:0] e_0   = constant_set[107:96];
    wire signed [11:0] e_1   = constant_set[119:108];
    wire signed [11:0] c_phi = constant_set[131:120];
    wire signed [11:0] c_eta = constant_set[143:132];

    // STATION TERMS
    // Every difference that a φ term can take is formed straight from the inputs, and the
    // anchor and the present stations only select among them. This keeps the selection
    // behind the carry chains, one logic level ahead of the multipliers. Each partner meets
    // a road of its anchor, so every station difference lies in [-512, 511] and is taken in
    // ten bits, then sign-extended. A partner's φ above bit 9 is ignored, and only the
    // anchor's φ is used in full.
    function signed [15:0] difference;
        input [9:0] minuend;
        input [9:0] subtrahend;
        reg   [9:0] low;
        begin
            low        = minuend - subtrahend;
            difference = {{6{low[9]}}, low};
        end
    endfunction

    wire [9:0] phi_1 = track_phi[9:0];
    wire [9:0] phi_2 = track_phi[24:15];
    wire [9:0] phi_3 = track_phi[39:30];
    wire [9:0] phi_4 = track_phi[54:45];
    wire signed [14:0] phi_anchor = track_anchor ? track_phi[44:30] : track_phi[29:15];

    wire signed [15:0] phi_1_2 = difference(phi_1, phi_2);
    wire signed [15:0] phi_1_3 = difference(phi_1, phi_3);
    wire signed [15:0] phi_2_1 = difference(phi_2, phi_1);
    wire signed [15:0] phi_2_3 = difference(phi_2, phi_3);
    wire signed [15:0] phi_3_1 = difference(phi_3, phi_1);
    wire signed [15:0] phi_3_2 = difference(phi_3, phi_2);
    wire signed [15:0] phi_4_1 = difference(phi_4, phi_1);
    wire signed [15:0] phi_4_2 = difference(phi_4, phi_2);
    wire signed [15:0] phi_4_3 = difference(phi_4, phi_3);

    wire [3:0] present = track_present;

    wire signed [15:0] u_1 = !present[0] ? 16'sd0 : track_anchor ? phi_1_3 : phi_1_2;
    wire signed [15:0] u_2 = !present[1] ? 16'sd0 : track_anchor ? phi_2_3 : 16'sd0;
    wire signed [15:0] u_3 = !present[2] ? 16'sd0 : track_anchor ? 16'sd0  : phi_3_2;
    wire signed [15:0] u_4 = !present[3] ? 16'sd0 : track_anchor ? phi_4_3 : phi_4_2;
    wire signed [4:0]  v_1 = present[0] ? track_bend[4:0]   : 5'sd0;
    wire signed [4:0]  v_2 = present[1] ? track_bend[9:5]   : 5'sd0;
    wire signed [4:0]  v_3 = present[2] ? track_bend[14:10] : 5'sd0;
    wire signed [4:0]  v_4 = present[3] ? track_bend[19:15] : 5'sd0;
    wire signed [4:0]  w_0 = track_anchor ? track_bend[14:10] : track_bend[9:5];

    // outermost minus innermost present station, zero with fewer than two
    wire span_1_4 = present[0] && present[3];
    wire span_1_3 = present[0] && !present[3] && present[2];
    wire span_1_2 = present[0] && !present[3] && !present[2] && present[1];
    wire span_2_4 = !present[0] && present[1] && present[3];
    wire span_2_3 = !present[0] && present[1] && !present[3] && present[2];
    wire span_3_4 = !present[0] && !present[1] && present[2] && present[3];

    wire signed [15:0] w_1 = ({16{span_1_4}} & phi_4_1) | ({16{span_1_3}} & phi_3_1)
                           | ({16{span_1_2}} & phi_2_1) | ({16{span_2_4}} & phi_4_2)
                           | ({16{span_2_3}} & phi_3_2) | ({16{span_3_4}} & phi_4_3);

    // PRODUCTS
    // The multipliers register their products at P5 inside the DSP block, which saves the
    // route from the multiplier to fabric flip-flops in the P4 tick.
    wire signed [35:0] multiply_a_1, multiply_a_2, multiply_a_3, multiply_a_4;
    wire signed [35:0] multiply_b_1, multiply_b_2, multiply_b_3, multiply_b_4;
    wire signed [35:0] multiply_e_0, multiply_e_1;

    track_fit_multiplier multiplier_a_1 (.clk(clk), .enable(stage_p4), .a(a_1), .b({{2{u_1[15]}}, u_1}), .p(multiply_a_1));
    track_fit_multiplier multiplier_a_2 (.clk(clk), .enable(stage_p4), .a(a_2), .b({{2{u_2[15]}}, u_2}), .p(multiply_a_2));
    track_fit_multiplier multiplier_a_3 (.clk(clk), .enable(stage_p4), .a(a_3), .b({{2{u_3[15]}}, u_3}), .p(multiply_a_3));
    track_fit_multiplier multiplier_a_4 (.clk(clk), .enable(stage_p4), .a(a_4), .b({{2{u_4[15]}}, u_4}), .p(multiply_a_4));
    track_fit_multiplier multiplier_b_1 (.clk(clk), .enable(stage_p4), .a(b_1), .b({{13{v_1[4]}}, v_1}), .p(multiply_b_1));
    track_fit_multiplier multiplier_b_2 (.clk(clk), .enable(stage_p4), .a(b_2), .b({{13{v_2[4]}}, v_2}), .p(multiply_b_2));
    track_fit_multiplier multiplier_b_3 (.clk(clk), .enable(stage_p4), .a(b_3), .b({{13{v_3[4]}}, v_3}), .p(multiply_b_3));
    track_fit_multiplier multiplier_b_4 (.clk(clk), .enable(stage_p4), .a(b_4), .b({{13{v_4[4]}}, v_4}), .p(multiply_b_4));
    track_fit_multiplier multiplier_e_0 (.clk(clk), .enable(stage_p4), .a(e_0), .b({{13{w_0[4]}}, w_0}), .p(multiply_e_0));
    track_fit_multiplier multiplier_e_1 (.clk(clk), .enable(stage_p4), .a(e_1), .b({{2{w_1[15]}}, w_1}), .p(multiply_e_1));

    wire signed [27:0] product_a_1 = multiply_a_1[27:0];
    wire signed [27:0] product_a_2 = multiply_a_2[27:0];
    wire signed [27:0] product_a_3 = multiply_a_3[27:0];
    wire signed [27:0] product_a_4 = multiply_a_4[27:0];
    wire signed [16:0] product_b_1 = multiply_b_1[16:0];
    wire signed [16:0] product_b_2 = multiply_b_2[16:0];
    wire signed [16:0] product_b_3 = multiply_b_3[16:0];
    wire signed [16:0] product_b_4 = multiply_b_4[16:0];
    wire signed [16:0] product_e_0 = multiply_e_0[16:0];
    wire signed [27:0] product_e_1 = multiply_e_1[27:0];

    reg signed [15:0]  offset_phi;
    reg signed [11:0]  offset_eta;

    always @(posedge clk)
        if (stage_p4) begin
            offset_phi <= {phi_anchor[14], phi_anchor} + {{4{c_phi[11]}}, c_phi};
            offset_eta <= c_eta;
        end

    // SUM, SHIFT AND CLAMP
    // The nine φ terms pass four levels of carry-save adders before the one carry chain.
    // Thirty bits hold every sum, so the terms are sign-extended to thirty bits and the
    // carries above bit 29 are dropped. The offsets are added scaled by 256 before the
    // shift, which gives the same floor as adding them afterwards.
    function [59:0] carry_save;         // {carry, sum}
        input [29:0] x, y, z;
        begin
            carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
        end
    endfunction

    wire [29:0] term_a_1   = {{2{product_a_1[27]}}, product_a_1};
    wire [29:0] term_a_2   = {{2{product_a_2[27]}}, product_a_2};
    wire [29:0] term_a_3   = {{2{product_a_3[27]}}, product_a_3};
    wire [29:0] term_a_4   = {{2{product_a_4[27]}}, product_a_4};
    wire [29:0] term_b_1   = {{13{product_b_1[16]}}, product_b_1};
    wire [29:0] term_b_2   = {{13{product_b_2[16]}}, product_b_2};
    wire [29:0] term_b_3   = {{13{product_b_3[16]}}, product_b_3};
    wire [29:0] term_b_4   = {{13{product_b_4[16]}}, product_b_4};
    wire [29:0] term_phi   = {{6{offset_phi[15]}}, offset_phi, 8'd0};
    wire [29:0] term_e_0   = {{13{product_e_0[16]}}, product_e_0};
    wire [29:0] term_e_1   = {{2{product_e_1[27]}}, product_e_1};
    wire [29:0] term_eta   = {{10{offset_eta[11]}}, offset_eta, 8'd0};

    wire [59:0] level_1_a = carry_save(term_a_1, term_a_2, term_a_3);
    wire [59:0] level_1_b = carry_save(term_a_4, term_b_1, term_b_2);
    wire [59:0] level_1_c = carry_save(term_b_3, term_b_4, term_phi);
    wire [59:0] level_2_a = carry_save(level_1_a[29:0], level_1_a[59:30], level_1_b[29:0]);
    wire [59:0] level_2_b = carry_save(level_1_b[59:30], level_1_c[29:0], level_1_c[59:30]);
    wire [59:0] level_3   = carry_save(level_2_a[29:0], level_2_a[59:30], level_2_b[29:0]);
    wire [59:0] level_4   = carry_save(level_3[29:0], level_3[59:30], level_2_b[59:30]);
    wire [59:0] level_eta = carry_save(term_e_0, term_e_1, term_eta);

    wire [29:0] sum_phi = level_4[29:0] + level_4[59:30];
    wire [29:0] sum_eta = level_eta[29:0] + level_eta[59:30];

    // CLAMP
    // Dropping the low eight bits of a two's complement sum is the floor shift. The result
    // is in range when sum_phi[29:20] is zero. That test is taken from the carry-save pair
    // itself: with every upper sum bit zero, the carry into bit i is the OR of the pair's
    // bits i-1, so each step only compares neighboring bits and leaves bit 20 to the chain.
    wire [29:0] phi_x = level_4[29:0];
    wire [29:0] phi_y = level_4[59:30];
    wire [8:0]  zero_step = (phi_x[29:21] ^ phi_y[29:21]) ~^ (phi_x[28:20] | phi_y[28:20]);

    // The step test is kept as one net, so that the chain's late bits enter only the last
    // logic level before the P6 register.
    (* keep *)
    wire        phi_steps_zero = &zero_step;
    wire        phi_in_range   = !sum_phi[20] && phi_steps_zero;
    wire [11:0] phi_clamped    = phi_in_range ? sum_phi[19:8] : {12{!sum_phi[29]}};
    wire [9:0]  eta_clamped    = sum_eta[29]       ? 10'd0    :
                                 (|sum_eta[28:18]) ? 10'd1023 : sum_eta[17:8];

    always @(posedge clk)
        if (stage_p5) begin
            phi_fit <= phi_clamped;
            eta_fit <= eta_clamped;
        end

endmodule

// Signed 12 x 18 multiplier with its product register inside the DSP block.
module track_fit_multiplier (
    input  wire        clk,
    input  wire        enable,
    input  wire [11:0] a,
    input  wire [17:0] b,
    output wire [35:0] p
);

    wire [17:0] a_wide = {{6{a[11]}}, a};

    MULT18X18D #(
        .REG_INPUTA_CLK   ("NONE"),
        .REG_INPUTB_CLK   ("NONE"),
        .REG_INPUTC_CLK   ("NONE"),
        .REG_PIPELINE_CLK ("NONE"),
        .REG_OUTPUT_CLK   ("CLK0"),
        .REG_OUTPUT_CE    ("CE0"),
        .REG_OUTPUT_RST   ("RST0"),
        .GSR              ("DISABLED"),
        .RESETMODE        ("SYNC")
    ) block (
        .A0 (a_wide[0]),  .A1 (a_wide[1]),  .A2 (a_wide[2]),  .A3 (a_wide[3]),  .A4 (a_wide[4]),  .A5 (a_wide[5]),
        .A6 (a_wide[6]),  .A7 (a_wide[7]),  .A8 (a_wide[8]),  .A9 (a_wide[9]),  .A10(a_wide[10]), .A11(a_wide[11]),
        .A12(a_wide[12]), .A13(a_wide[13]), .A14(a_wide[14]), .A15(a_wide[15]), .A16(a_wide[16]), .A17(a_wide[17]),
        .B0 (b[0]),  .B1 (b[1]),  .B2 (b[2]),  .B3 (b[3]),  .B4 (b[4]),  .B5 (b[5]),
        .B6 (b[6]),  .B7 (b[7]),  .B8 (b[8]),  .B9 (b[9]),  .B10(b[10]), .B11(b[11]),
        .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
        .C0 (1'b0), .C1 (1'b0), .C2 (1'b0), .C3 (1'b0), .C4 (1'b0), .C5 (1'b0),
        .C6 (1'b0), .C7 (1'b0), .C8 (1'b0), .C9 (1'b0), .C10(1'b0), .C11(1'b0),
        .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
        .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
        .CE0(enable), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
        .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
        .P0 (p[0]),  .P1 (p[1]),  .P2 (p[2]),  .P3 (p[3]),  .P4 (p[4]),  .P5 (p[5]),
        .P6 (p[6]),  .P7 (p[7]),  .P8 (p[8]),  .P9 (p[9]),  .P10(p[10]), .P11(p[11]),
        .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]),
        .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]),
        .P24(p[24]), .P25(p[25]), .P26(p[26]), .P27(p[27]), .P28(p[28]), .P29(p[29]),
        .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35])
    );

endmodule
