// Behavioral models of the ECP5 I/O cells used by the shell unit testbenches.
`timescale 1ps / 1ps

// Output delays are picked so that a forwarded clock edge at the SRAM sees the pad
// register's old value, as on the board where clock and data leave the same I/O bank.
`define IO_REGISTER_DELAY 1000
`define IO_CLOCK_DELAY    500

module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, input D, input SP, input SCLK, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= #(`IO_REGISTER_DELAY) 1'b0;
        else if (SP)
            Q <= #(`IO_REGISTER_DELAY) D;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (input PD, input D, input SP, input SCLK, output reg Q);
    initial Q = 1'b1;
    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= #(`IO_REGISTER_DELAY) 1'b1;
        else if (SP)
            Q <= #(`IO_REGISTER_DELAY) D;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, input D, input SP, input SCLK, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
endmodule

// The tristate input arrives from fabric registers through routing, which is modelled
// with the pad register delay.
module BB (input I, input T, output O, inout B);
    wire enable_late;
    assign #(`IO_REGISTER_DELAY) enable_late = !T;
    assign B = enable_late ? I : 1'bz;
    assign O = B;
endmodule

module ODDRX1F #(parameter GSR = "ENABLED") (input SCLK, input RST, input D0, input D1, output Q);
    reg held_0 = 1'b0;
    reg held_1 = 1'b0;
    always @(posedge SCLK) begin
        held_0 <= RST ? 1'b0 : D0;
        held_1 <= RST ? 1'b0 : D1;
    end
    // A clock forward (D0 = 1, D1 = 0, or inverted) follows SCLK with a fixed delay.
    wire forward  = (D0 === 1'b1) && (D1 === 1'b0) && !RST;
    wire inverted = (D0 === 1'b0) && (D1 === 1'b1) && !RST;
    assign #(`IO_CLOCK_DELAY) Q = forward ? SCLK : inverted ? !SCLK : (SCLK ? held_1 : held_0);
endmodule

// Q0 is sampled at the rising edge and Q1 at the falling edge before it, both presented
// at the rising edge.
module IDDRX1F #(parameter GSR = "ENABLED") (input D, input SCLK, input RST, output reg Q0, output reg Q1);
    reg rise_sample = 1'b0, fall_sample = 1'b0;
    initial {Q0, Q1} = 2'b00;
    always @(negedge SCLK)
        fall_sample <= RST ? 1'b0 : D;
    always @(posedge SCLK) begin
        rise_sample <= RST ? 1'b0 : D;
        Q0 <= RST ? 1'b0 : rise_sample;
        Q1 <= RST ? 1'b0 : fall_sample;
    end
endmodule

// D0 to D3 are sampled at the rising SCLK edge and leave in that order on the next
// four ECLK edges, the first one together with the SCLK edge.
module ODDRX2F #(parameter GSR = "ENABLED") (
    input SCLK, input ECLK, input RST, input D0, input D1, input D2, input D3, output reg Q
);
    reg [3:0] held = 4'd0;
    integer   bit_index = 0;

    always @(posedge SCLK) begin
        held <= RST ? 4'd0 : {D3, D2, D1, D0};
        bit_index <= 0;
    end

    always @(ECLK) begin
        #1;
        case (bit_index)
            0: Q = held[0];
            1: Q = held[1];
            2: Q = held[2];
            default: Q = held[3];
        endcase
        bit_index = bit_index + 1;
    end
endmodule
