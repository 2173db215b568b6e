// Crossing-locked clocks of the shell unit testbenches, included in the testbench body.
// Every edge is placed from the start of its crossing, so the 25/3 ns word period does
// not drift. The word and edge clocks lag the core clock by WORD_SKEW.

localparam integer CROSSING_PS = 25000;
localparam integer WORD_SKEW   = 300;

reg     clk_core = 1'b0;
reg     clk_word = 1'b0;
reg     clk_edge = 1'b0;
reg     tick0 = 1'b0;
reg     core_crossing_start = 1'b0;     // set before the core edge that starts a crossing
integer core_crossing = -1;             // crossing that the last core edge belongs to
reg     [1:0] word_phase = 2'd2;
reg     [1:0] word_next_phase = 2'd0;
reg     [1:0] crossing_samples = 2'b10;  // differ in the last word cycle of a crossing
integer word_crossing = -1;             // crossing of the current word cycle
integer word_next_crossing = 0;

initial begin : core_clock
    integer step;
    time    base;
    base = 0;
    forever begin
        for (step = 0; step < 12; step = step + 3) begin
            #(base + (step * CROSSING_PS) / 12 - $time);
            if (step % 6 == 0) begin
                core_crossing_start = (step == 0);
                if (step == 0)
                    core_crossing = core_crossing + 1;
            end
            clk_core = ~clk_core;
        end
        base = base + CROSSING_PS;
    end
end

initial begin : word_clock
    integer step;
    time    base;
    base = WORD_SKEW;
    forever begin
        for (step = 0; step < 12; step = step + 1) begin
            #(base + (step * CROSSING_PS) / 12 - $time);
            if (step % 4 == 0) begin
                word_next_phase    = step / 4;
                word_next_crossing = (base - WORD_SKEW) / CROSSING_PS;
            end
            if (step % 2 == 0)
                clk_word = ~clk_word;
            clk_edge = ~clk_edge;
        end
        base = base + CROSSING_PS;
    end
end

always @(posedge clk_core)
    tick0 <= core_crossing_start;

always @(posedge clk_word) begin
    word_phase       <= word_next_phase;
    word_crossing    <= word_next_crossing;
    crossing_samples <= {crossing_samples[1] ^ (word_next_phase == 2'd2), crossing_samples[1]};
end
