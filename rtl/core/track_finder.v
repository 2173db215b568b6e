// Track finding of one pass from the candidate window to the rank addresses and fitted values.
module track_finder #(
    parameter VARIANT = "B",
    parameter W       = (VARIANT == "B") ? 3 : 2
) (
    input  wire               clk,
    input  wire               core_reset,

    input  wire               pass_strobe,            // first tick of P0
    input  wire [3:0]         pass_label,             // P0
    input  wire [15:0]        pass_cc,
    input  wire               pass_error,
    input  wire [150*W-1:0]   station1_candidates,    // P0 and P1, 6W entries of 25 bits
    input  wire [150*W-1:0]   station2_candidates,
    input  wire [150*W-1:0]   station3_candidates,
    input  wire [150*W-1:0]   station4_candidates,
    input  wire [100*W-1:0]   ownership_candidates,   // P2, station-2 entries 2W..6W-1
    input  wire [3:0]         eta_region,
    input  wire               sector_parity,

    input  wire               road12_write_enable,    // never in a pass_strobe tick
    input  wire [7:0]         road12_write_address,
    input  wire [17:0]        road12_write_data,
    input  wire               road13_write_enable,
    input  wire [7:0]         road13_write_address,
    input  wire [17:0]        road13_write_data,
    input  wire               road23_write_enable,
    input  wire [7:0]         road23_write_address,
    input  wire [17:0]        road23_write_data,
    input  wire               road24_write_enable,
    input  wire [7:0]         road24_write_address,
    input  wire [17:0]        road24_write_data,
    input  wire               road34_write_enable,
    input  wire [7:0]         road34_write_address,
    input  wire [17:0]        road34_write_data,
    input  wire               fit_write_enable,       // only at the end of a P4 tick
    input  wire [3:0]         fit_write_mode,
    input  wire [143:0]       fit_write_data,

    output wire               out_rank_valid,         // high in both ticks of P5
    output wire [3:0]         out_label,              // P5
    output wire [15:0]        out_cc,
    output wire               out_error,
    output wire [2:0]         out_cand_valid,
    output wire [65:0]        out_rank_address,       // candidate r at [22r +: 22]
    output wire [2:0]         out_sign,

    output wire [35:0]        out_phi_fit,            // P7, candidate r at [12r +: 12], held through P8
    output wire [29:0]        out_eta_fit             // at [10r +: 10]
);

`include "mtf_track.vh"

    localparam NC = 6*W;
    localparam NL = 2*W;
    localparam NO = 4*W;
    localparam NT = 4*W;

    genvar k, s;

    // STAGE STROBES
    // Each strobe to P5 enables a few thousand registers across the core, so it runs on a
    // global line rather than on general routing. The P6 strobe enables only the P7
    // registers of the selection and stays on general routing.
    reg  [6:1] stage;
    wire [6:0] strobe;

    always @(posedge clk)
        if (core_reset)
            stage <= 6'd0;
        else
            stage <= strobe[5:0];

    global_net pass_buffer (.source(pass_strobe), .line(strobe[0]));

    generate
        for (k = 1; k < 6; k = k + 1) begin : strobe_line
            global_net buffer (.source(stage[k]), .line(strobe[k]));
        end
    endgenerate

    assign strobe[6] = stage[6];

    // CANDIDATE ORIGINS
    // The origin bits of each entry follow from its position, so they are forced to
    // constants here and the compare logic of the units folds them away.
    wire [150*W-1:0] station [1:4];
    wire [100*W-1:0] ownership;
    wire [150*W-1:0] received [1:4];

    assign received[1] = station1_candidates;
    assign received[2] = station2_candidates;
    assign received[3] = station3_candidates;
    assign received[4] = station4_candidates;

    generate
        for (k = 0; k < NC; k = k + 1) begin : origin
            localparam [3:0] CODE = (k < NL) ? 4'b0000 : (k < 2*NL) ? 4'b1111 : 4'b1001;   // {neighbor, phi_ext[14:12]}

            for (s = 1; s <= 4; s = s + 1) begin : station_entry
                assign station[s][25*k +: 25] = {received[s][`CAND_VALID(k)], CODE, received[s][25*k +: 20]};
            end

            if (k >= NL) begin : ownership_entry
                assign ownership[25*(k - NL) +: 25] = {ownership_candidates[`CAND_VALID(k - NL)], CODE,
                                                       ownership_candidates[25*(k - NL) +: 20]};
            end
        end
    endgenerate

    // STATION-3 LOCAL COPY FOR THE OWNERSHIP PAIR
    reg [25*NL-1:0] station3_local_p1;

    always @(posedge clk)
        if (strobe[0])
            station3_local_p1 <= station[3][25*NL-1:0];

    // The ownership copy of 2-3 reads its table two ticks after the main copy, so its
    // writes are delayed by the same two ticks and every pass sees one version.
    reg        own_write_enable_1;
    reg        own_write_enable_2;
    reg [7:0]  own_write_address_1;
    reg [7:0]  own_write_address_2;
    reg [17:0] own_write_data_1;
    reg [17:0] own_write_data_2;

    always @(posedge clk) begin
        own_write_enable_1  <= road23_write_enable;
        own_write_address_1 <= road23_write_address;
        own_write_data_1    <= road23_write_data;
        own_write_enable_2  <= own_write_enable_1;
        own_write_address_2 <= own_write_address_1;
        own_write_data_2    <= own_write_data_1;
    end

    // EXTRAPOLATION
    wire [NC*NL-1:0] match12;
    wire [NC*NL-1:0] match13;
    wire [NL*NC-1:0] match23;
    wire [NL*NC-1:0] match24;
    wire [NL*NC-1:0] match34;
    wire [NL-1:0]    owned_now;
    wire [NL-1:0]    owned;

    extrapolation_unit #(.N_INNER(NC), .N_OUTER(NL)) pair12 (
        .clk                 (clk),
        .stage_strobe        (strobe[0]),
        .inner               (station[1]),
        .outer               (station[2][25*NL-1:0]),
        .table_write_enable  (road12_write_enable),
        .table_write_address (road12_write_address),
        .table_write_data    (road12_write_data),
        .match               (match12)
    );

    extrapolation_unit #(.N_INNER(NC), .N_OUTER(NL)) pair13 (
        .clk                 (clk),
        .stage_strobe        (strobe[0]),
        .inner               (station[1]),
        .outer               (station[3][25*NL-1:0]),
        .table_write_enable  (road13_write_enable),
        .table_write_address (road13_write_address),
        .table_write_data    (road13_write_data),
        .match               (match13)
    );

    extrapolation_unit #(.N_INNER(NL), .N_OUTER(NC)) pair23 (
        .clk                 (clk),
        .stage_strobe        (strobe[0]),
        .inner               (station[2][25*NL-1:0]),
        .outer               (station[3]),
        .table_write_enable  (road23_write_enable),
        .table_write_address (road23_write_address),
        .table_write_data    (road23_write_data),
        .match               (match23)
    );

    extrapolation_unit #(.N_INNER(NO), .N_OUTER(NL), .ANY_INNER(1)) pair23_own (
        .clk                 (clk),
        .stage_strobe        (strobe[2]),
        .inner               (ownership),
        .outer               (station3_local_p1),
        .table_write_enable  (own_write_enable_2),
        .table_write_address (own_write_address_2),
        .table_write_data    (own_write_data_2),
        .match               (owned_now)
    );

    extrapolation_unit #(.N_INNER(NL), .N_OUTER(NC)) pair24 (
        .clk                 (clk),
        .stage_strobe        (strobe[0]),
        .inner               (station[2][25*NL-1:0]),
        .outer               (station[4]),
        .table_write_enable  (road24_write_enable),
        .table_write_address (road24_write_address),
        .table_write_data    (road24_write_data),
        .match               (match24)
    );

    extrapolation_unit #(.N_INNER(NL), .N_OUTER(NC)) pair34 (
        .clk                 (clk),
        .stage_strobe        (strobe[0]),
        .inner               (station[3][25*NL-1:0]),
        .outer               (station[4]),
        .table_write_enable  (road34_write_enable),
        .table_write_address (road34_write_address),
        .table_write_data    (road34_write_data),
        .match               (match34)
    );

    // TRACKS
    wire [20*NT-1:0]           reference;
    wire [NT-1:0]              choice_valid;
    wire [8*NT-1:0]            choice_key;
    wire [NT-1:0]              label_x;
    wire [2*NT-1:0]            offset;
    wire [4*NT-1:0]            mode;
    wire [NT-1:0]              repeated;
    wire [`TRACK_WIDTH*NT-1:0] tracks;
    wire [NT*NT-1:0]           precedes;
    wire [NT-1:0]              kept;

    track_builder #(.W(W)) builder (
        .clk          (clk),
        .core_reset   (core_reset),
        .stage_p0     (strobe[0]),
        .stage_p1     (strobe[1]),
        .stage_p2     (strobe[2]),
        .stage_p3     (strobe[3]),
        .stage_p4     (strobe[4]),
        .stage_p5     (strobe[5]),
        .station1     (station[1]),
        .station2     (station[2]),
        .station3     (station[3]),
        .station4     (station[4]),
        .match12      (match12),
        .match13      (match13),
        .match23      (match23),
        .match24      (match24),
        .match34      (match34),
        .choice_valid (choice_valid),
        .reference    (reference),
        .choice_key   (choice_key),
        .label_x      (label_x),
        .offset       (offset),
        .track_mode   (mode),
        .repeated     (repeated),
        .tracks       (tracks),
        .kept         (kept)
    );

    // OWNERSHIP HISTORY
    // A local station-3 segment that a neighbor station 2 reached stays owned for the next
    // W-1 passes, in which it sits one label, two entries, lower per pass. The match register
    // is loaded at the end of P3, so the history takes its old value at the same edge, and
    // only a value loaded since the last core reset.
    reg              owned_fresh;
    reg [NL*W-1:0]   owned_history;       // pass X-j at [NL*(j-1) +: NL], j = 1 to W-1

    always @(posedge clk)
        if (core_reset) begin
            owned_fresh   <= 1'b0;
            owned_history <= {NL*W{1'b0}};
        end else if (strobe[3]) begin
            owned_fresh   <= 1'b1;
            owned_history <= {owned_history[NL*(W-1)-1:0], owned_fresh ? owned_now : {NL{1'b0}}};
        end

    generate
        for (k = 0; k < NL; k = k + 1) begin : owned_entry
            wire [W-1:0] reached;
            assign reached[0] = owned_now[k];
            for (s = 1; s < W; s = s + 1) begin : pass_before
                assign reached[s] = k + 2*s < NL ? owned_history[NL*(s-1) + (k + 2*s < NL ? k + 2*s : 0)] : 1'b0;
            end
            assign owned[k] = |reached;
        end
    endgenerate

    track_filter #(.W(W)) filter (
        .clk          (clk),
        .core_reset   (core_reset),
        .stage_p3     (strobe[3]),
        .reference    (reference),
        .choice_valid (choice_valid),
        .choice_key   (choice_key),
        .label_x      (label_x),
        .repeated     (repeated),
        .owned        (owned),
        .precedes     (precedes),
        .kept         (kept)
    );

    // CROSSING FIELDS
    reg [20:0] crossing_p1;        // {label, cc, error}
    reg [20:0] crossing_p3;

    always @(posedge clk) begin
        if (strobe[0])
            crossing_p1 <= {pass_label, pass_cc, pass_error};
        if (strobe[2])
            crossing_p3 <= crossing_p1;
    end

    // FITS
    // Every track of the pass is fitted while the cancellation and the choice run. The
    // constant set is read at the end of the P3 tick with the builder's mode, the products
    // are registered at P5 and the results at P6.
    wire [12*NT-1:0] fit_phi;
    wire [10*NT-1:0] fit_eta;

    // The fits take the P3 to P5 strobes from fabric registers that repeat the stage
    // registers, so that no global line has to reach the clock enables of block RAMs
    // and multipliers.
    reg [5:3] fit_stage;

    always @(posedge clk)
        if (core_reset)
            fit_stage <= 3'd0;
        else
            fit_stage <= strobe[4:2];

    generate
        for (k = 0; k < NT; k = k + 1) begin : fit
            track_fit unit (
                .clk               (clk),
                .stage_p3          (fit_stage[3]),
                .stage_p4          (fit_stage[4]),
                .stage_p5          (fit_stage[5]),
                .track_mode        (mode[4*k +: 4]),
                .track_anchor      (tracks[`TRACK_TYPE(k)]),
                .track_present     (tracks[`TRACK_PRESENT_ALL(k)]),
                .track_phi         (tracks[`TRACK_PHI_ALL(k)]),
                .track_bend        (tracks[`TRACK_BEND_ALL(k)]),
                .fit_write_enable  (fit_write_enable),
                .fit_write_mode    (fit_write_mode),
                .fit_write_data    (fit_write_data),
                .phi_fit           (fit_phi[12*k +: 12]),
                .eta_fit           (fit_eta[10*k +: 10])
            );
        end
    endgenerate

    // SELECTION
    track_selection #(.VARIANT(VARIANT), .W(W)) selection (
        .clk              (clk),
        .core_reset       (core_reset),
        .stage_p3         (strobe[3]),
        .stage_p4         (strobe[4]),
        .stage_p5         (strobe[5]),
        .stage_p6         (strobe[6]),
        .pass_label       (crossing_p3[20:17]),
        .pass_cc          (crossing_p3[16:1]),
        .pass_error       (crossing_p3[0]),
        .eta_region       (eta_region),
        .sector_parity    (sector_parity),
        .choice_key       (choice_key),
        .offset           (offset),
        .precedes         (precedes),
        .tracks           (tracks),
        .kept             (kept),
        .fit_phi          (fit_phi),
        .fit_eta          (fit_eta),
        .out_rank_valid   (out_rank_valid),
        .out_label        (out_label),
        .out_cc           (out_cc),
        .out_error        (out_error),
        .out_cand_valid   (out_cand_valid),
        .out_rank_address (out_rank_address),
        .out_sign         (out_sign),
        .out_phi_fit      (out_phi_fit),
        .out_eta_fit      (out_eta_fit)
    );

endmodule

// Global clock line used for a high-fanout control signal in synthesis, a plain wire in
// simulation.
module global_net (
    input  wire source,
    output wire line
);

// Out of context nextpnr aborts in routing with these DCCA, so the unit timing runs of the
// whole finder define MTF_FABRIC_STROBES and time the strobes on general routing.
`ifdef SYNTHESIS
`ifndef MTF_FABRIC_STROBES
    DCCA buffer (.CLKI(source), .CE(1'b1), .CLKO(line));
`else
    assign line = source;
`endif
`else
    assign line = source;
`endif

endmodule
