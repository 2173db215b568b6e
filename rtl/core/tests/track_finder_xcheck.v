// Four-state check that the control outputs of track_finder are known from the first tick after reset.
`timescale 1ns / 1ps

module track_finder_xcheck;

    parameter VARIANT = "B";
    parameter RESET   = 1;         // 0 leaves the reset low, which the check must catch
    localparam W = (VARIANT == "B") ? 3 : 2;

    reg              clk = 1'b0;
    reg              core_reset = RESET;
    reg              pass_strobe = 1'b0;
    reg [3:0]        pass_label = 4'd0;
    reg [150*W-1:0]  station [1:4];
    reg [100*W-1:0]  ownership;
    integer          tick;
    integer          unknown = 0;
    integer          k;

    wire [35:0] out_phi_fit;
    wire [29:0] out_eta_fit;
    wire        out_rank_valid;
    wire [2:0]  out_cand_valid;

    track_finder #(.VARIANT(VARIANT)) dut (
        .clk                  (clk),
        .core_reset           (core_reset),
        .pass_strobe          (pass_strobe),
        .pass_label           (pass_label),
        .pass_cc              (16'd0),
        .pass_error           (1'b0),
        .station1_candidates  (station[1]),
        .station2_candidates  (station[2]),
        .station3_candidates  (station[3]),
        .station4_candidates  (station[4]),
        .ownership_candidates (ownership),
        .eta_region           (4'd5),
        .sector_parity        (1'b1),
        .road12_write_enable  (1'b0), .road12_write_address (8'd0), .road12_write_data (18'd0),
        .road13_write_enable  (1'b0), .road13_write_address (8'd0), .road13_write_data (18'd0),
        .road23_write_enable  (1'b0), .road23_write_address (8'd0), .road23_write_data (18'd0),
        .road24_write_enable  (1'b0), .road24_write_address (8'd0), .road24_write_data (18'd0),
        .road34_write_enable  (1'b0), .road34_write_address (8'd0), .road34_write_data (18'd0),
        .fit_write_enable     (1'b0), .fit_write_mode (4'd0), .fit_write_data (144'd0),
        .out_rank_valid       (out_rank_valid),
        .out_label            (),
        .out_cc               (),
        .out_error            (),
        .out_cand_valid       (out_cand_valid),
        .out_rank_address     (),
        .out_sign             (),
        .out_phi_fit          (out_phi_fit),
        .out_eta_fit          (out_eta_fit)
    );

    always #6.25 clk = !clk;

    // Candidates stay unknown except for their valid bits, as the window of an idle board
    initial begin
        for (k = 1; k <= 4; k = k + 1)
            station[k] = {150*W{1'bx}};
        ownership = {100*W{1'bx}};
        for (k = 0; k < 6*W; k = k + 1) begin
            station[1][25*k + 24] = 1'b0;
            station[2][25*k + 24] = 1'b0;
            station[3][25*k + 24] = 1'b0;
            station[4][25*k + 24] = 1'b0;
        end
        for (k = 0; k < 4*W; k = k + 1)
            ownership[25*k + 24] = 1'b0;

        @(negedge clk);
        @(negedge clk);
        core_reset = 1'b0;
        for (tick = 0; tick < 60; tick = tick + 1) begin
            pass_strobe = tick >= 4 && tick % 2 == 0;
            pass_label  = tick / 2;
            if (^{out_phi_fit, out_eta_fit, out_rank_valid, out_cand_valid} === 1'bx) begin
                $display("unknown control output in tick %0d after reset", tick);
                unknown = unknown + 1;
            end
            @(negedge clk);
        end
        $display("%s", unknown ? "FAIL" : "PASS");
        $finish;
    end

endmodule
