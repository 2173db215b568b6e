// Stand-in core for the shell lock test, larger in variant B.
module mtf_core #(
    parameter VARIANT = "B"
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [15:0] operand,
    output wire [15:0] result
);

    localparam STAGES = (VARIANT == "B") ? 12 : 6;

    reg [15:0] stage [0:STAGES];
    reg [15:0] count;
    integer    index;

    always @(posedge clk) begin
        if (reset)
            count <= 16'd0;
        else
            count <= count + 16'd1;
        stage[0] <= operand ^ count;
        for (index = 1; index <= STAGES; index = index + 1)
            stage[index] <= stage[index - 1] + {stage[index - 1][7:0], stage[index - 1][15:8]} + index;
    end

    assign result = stage[STAGES];

endmodule
