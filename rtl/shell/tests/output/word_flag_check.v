// Compares a unit's own word phase flags with the decode of word_phase at every falling word edge.
`timescale 1ps / 1ps
module word_flag_check #(
    parameter NAME     = "unit",
    parameter CAPTURES = 2
) (
    input  wire                clk_word,
    input  wire [1:0]          word_phase,
    input  wire [2:0]          phase_flags,     // flag of word phase p in bit p
    input  wire [CAPTURES-1:0] capture_flags    // each set in word phase 2
);

    integer checks     = 0;
    integer mismatches = 0;

    wire [2:0]          phase_wanted   = 3'b001 << word_phase;
    wire [CAPTURES-1:0] capture_wanted = {CAPTURES{word_phase == 2'd2}};

    always @(negedge clk_word) begin
        checks = checks + 1;
        if (phase_flags !== phase_wanted || capture_flags !== capture_wanted) begin
            mismatches = mismatches + 1;
            if (mismatches <= 5)
                $display("MISMATCH word flags of %0s at %0t: phase flags %b, captures %b, word phase %0d",
                         NAME, $time, phase_flags, capture_flags, word_phase);
        end
    end

endmodule
