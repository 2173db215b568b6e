// Adders and subtractors on the ECP5 carry chain without a feed-in cell.
//
// The stock mapping starts every chain with its constant carry in on CIN, and the
// placer then puts a whole extra CCU2C in front of the chain to make that carry.
// Here the first half of the chain makes the carry out of bit 0 itself: its LUT4 is
// held at 0 (C0 = D0 = 1 read entries 12 to 15, all 0), so the half passes on its
// LUT2 of A0 and B0, which is the carry out of bit 0 for the constant carry in. The
// half's sum then carries no information and bit 0 of the result is a separate
// XOR. flow/carry_clean.py later disconnects the CIN that the tools tie to 0 on such
// a head, and any carry out that nothing reads. Used only when CI and BI are
// constant; anything else falls through to the stock mapping.
(* techmap_celltype = "$alu" *)
module _90_mtf_ccu2c_alu (A, B, CI, BI, X, Y, CO);
    parameter A_SIGNED = 0;
    parameter B_SIGNED = 0;
    parameter A_WIDTH  = 1;
    parameter B_WIDTH  = 1;
    parameter Y_WIDTH  = 1;
    parameter _TECHMAP_CONSTMSK_CI_ = 0;
    parameter _TECHMAP_CONSTVAL_CI_ = 0;
    parameter _TECHMAP_CONSTMSK_BI_ = 0;
    parameter _TECHMAP_CONSTVAL_BI_ = 0;

    (* force_downto *) input  [A_WIDTH-1:0] A;
    (* force_downto *) input  [B_WIDTH-1:0] B;
    (* force_downto *) output [Y_WIDTH-1:0] X, Y;
    input CI, BI;
    (* force_downto *) output [Y_WIDTH-1:0] CO;

    wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || !_TECHMAP_CONSTMSK_CI_ || !_TECHMAP_CONSTMSK_BI_;

    localparam CIV = _TECHMAP_CONSTVAL_CI_ ? 1'b1 : 1'b0;
    localparam BIV = _TECHMAP_CONSTVAL_BI_ ? 1'b1 : 1'b0;

    (* force_downto *) wire [Y_WIDTH-1:0] A_buf, B_buf;
    \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
    \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

    localparam NC = (Y_WIDTH + 1) / 2;

    (* force_downto *) wire [2*NC-1:0] AA = A_buf;
    (* force_downto *) wire [2*NC-1:0] BX = B_buf;
    (* force_downto *) wire [Y_WIDTH-1:0] BB = BIV ? ~B_buf : B_buf;
    (* force_downto *) wire [2*NC-1:0] S;
    (* force_downto *) wire [NC-1:0]   FCO;

    // Carry out of bit 0 for the constant carry in, as the LUT2 table at index {B0, A0}:
    // with b = B0 ^ BI, the carry is A0 & b | CI & (A0 | b).
    function [3:0] carry_table;
        input ci;
        input bi;
        integer index;
        reg a, b;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                a = index[0];
                b = index[1] ^ bi;
                carry_table[index] = (a & b) | (ci & (a | b));
            end
        end
    endfunction

    localparam [15:0] HEAD_INIT = {12'h000, carry_table(CIV, BIV)};
    localparam [15:0] BIT_INIT  = 16'h96AA;     // sum A ^ B ^ C with C = BI; carry generate A

    genvar k, i;
    generate
        for (k = 0; k < NC; k = k + 1) begin : slice
            wire cin;
            if (k == 0)
                assign cin = CIV;
            else
                assign cin = FCO[k-1];

            CCU2C #(
                .INIT0     (k == 0 ? HEAD_INIT : BIT_INIT),
                .INIT1     (BIT_INIT),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) ccu2c_i (
                .CIN  (cin),
                .A0   (AA[2*k]),   .B0 (BX[2*k]),   .C0 (k == 0 ? 1'b1 : BIV), .D0 (1'b1),
                .A1   (AA[2*k+1]), .B1 (BX[2*k+1]), .C1 (BIV),                 .D1 (1'b1),
                .S0   (S[2*k]),
                .S1   (S[2*k+1]),
                .COUT (FCO[k])
            );
        end

        for (i = 0; i < Y_WIDTH; i = i + 1) begin : result
            if (i == 0)
                assign Y[0] = A_buf[0] ^ BB[0] ^ CIV;
            else
                assign Y[i] = S[i];

            if (i % 2 == 1)
                assign CO[i] = FCO[i/2];
            else if (i == 0)
                assign CO[0] = (A_buf[0] && BB[0]) || (CIV && (A_buf[0] || BB[0]));
            else
                assign CO[i] = (A_buf[i] && BB[i]) || (FCO[i/2 - 1] && (A_buf[i] || BB[i]));
        end
    endgenerate

    assign X = A_buf ^ BB;
endmodule
