// Central core: event builders, crossing counter, track finding and fits.
module mtf_core #(
    parameter VARIANT = "B",
    parameter W       = (VARIANT == "B") ? 3 : 2
) (
    input  wire          clk_core,
    input  wire          core_reset,
    input  wire          tick0,

    // received frames, valid from tick 1; links 0..3 stations 1..4, 4 left, 5 right
    input  wire [215:0]  rx_frame,
    input  wire [5:0]    rx_present,
    input  wire [5:0]    rx_crc_ok,

    input  wire [3:0]    eta_region,
    input  wire          sector_parity,
    input  wire [7:0]    edge_left,
    input  wire [7:0]    edge_right,

    // staged table entry from the control domain
    input  wire          commit_request,
    input  wire [2:0]    commit_select,
    input  wire [7:0]    commit_address,
    input  wire [143:0]  commit_data,
    output wire          commit_acknowledge,
    output wire [3:0]    commit_label,
    output wire [15:0]   commit_count,

    output wire [3:0]    lc,                 // label of the frames filed in tick 1 of the crossing before
    output wire          lc_valid,
    output reg  [15:0]   cc,

    // rank part at P5, both ticks
    output wire          out_rank_valid,
    output wire [3:0]    out_label,
    output wire [15:0]   out_cc,
    output wire          out_error,
    output wire          out_complete,
    output wire [2:0]    out_cand_valid,
    output wire [65:0]   out_rank_address,
    output wire [2:0]    out_sign,

    // fit part at P7, high through P8
    output wire          out_fit_valid,
    output wire [14:0]   out_phi5,
    output wire [14:0]   out_eta5,
    output wire [20:0]   out_phi_fine7,
    output wire [14:0]   out_eta_fine5,

    // counter pulses per link: late, early, overflow, station error, label error
    output wire [5:0]    count_late,
    output wire [5:0]    count_early,
    output wire [5:0]    count_overflow,
    output wire [5:0]    count_station_error,
    output reg  [5:0]    count_label_error,
    output wire          count_edge_late,      // station link 2 only

    output wire          variant_b             // constant, so both variants share one shell netlist
);

    localparam NE = 2*W;               // entries per builder window
    localparam EW = 23;                // {valid, station[1:0], phi[11:0], bend[4:0], quality[2:0]}

    assign variant_b = (VARIANT == "B");

    genvar k, s;

    // CROSSING COUNTER
    // The receivers hand over at the edge that starts tick 1, so frames are filed in
    // tick 1 and the counter moves at the end of it, which is the crossing boundary.
    // The counter is taught once per reset by a majority of at least two station links
    // and then counts crossings on its own, so a single link one slot off never sets it.
    reg        tick1;
    reg        learned;
    reg  [3:0] lc_count;
    wire       taught;
    wire [3:0] learn_label;

    always @(posedge clk_core)
        tick1 <= tick0;

    // The filing tick and the core reset reach registers all over the core, so both run
    // on global lines.
    wire filing;
    wire reset;

    global_net filing_buffer (.source(tick1), .line(filing));
    global_net reset_buffer (.source(core_reset), .line(reset));

    // EMPTY and SEG1 frames carry the crossing's own label, so only they vote.
    reg  [3:0]  voter;
    reg  [15:0] voter_labels;
    integer     link;

    always @*
        for (link = 0; link < 4; link = link + 1) begin
            voter[link]               = rx_present[link] && rx_crc_ok[link] && rx_frame[36*link+35 -: 2] <= 2'd1;
            voter_labels[4*link +: 4] = rx_frame[36*link+11 -: 4];
        end

    label_vote vote (
        .voter  (voter),
        .labels (voter_labels),
        .taught (taught),
        .label  (learn_label)
    );

    wire learn_now = taught && !learned;

    wire [3:0] file_label = learn_now ? learn_label : lc_count + 4'd1;

    assign lc       = lc_count;
    assign lc_valid = learned || learn_now;

    always @(posedge clk_core)
        if (reset) begin
            learned  <= 1'b0;
            lc_count <= 4'd0;
        end else if (filing) begin
            learned  <= lc_valid;
            if (lc_valid)
                lc_count <= file_label;
        end

    always @(posedge clk_core)
        if (reset)
            cc <= 16'd0;
        else if (tick0)
            cc <= cc + 16'd1;

    // LABEL CHECK
    // The crossing that teaches the counter is checked too, so a link outvoted there is counted.
    integer checked;

    always @(posedge clk_core) begin
        count_label_error <= 6'd0;
        if (filing && lc_valid)
            for (checked = 0; checked < 4; checked = checked + 1)
                count_label_error[checked] <= voter[checked] && voter_labels[4*checked +: 4] != file_label;
    end

    // EVENT BUILDERS
    wire [NE*EW-1:0] window     [0:5];
    wire [NE*EW-1:0] ownership  [4:5];
    wire [5:0]       edge_late;

    assign count_edge_late = edge_late[1];

    generate
        for (k = 0; k < 6; k = k + 1) begin : builder
            wire [NE*EW-1:0] ownership_window;

            event_builder #(
                .W        (W),
                .NEIGHBOR (k >= 4),
                .STATION  (k < 4 ? k : 0)
            ) unit (
                .clk                (clk_core),
                .core_reset         (reset),
                .tick0              (filing),
                .learn              (learn_now),
                .learn_label        (learn_label),
                .lc_valid           (lc_valid),
                .frame_valid        (rx_present[k] && rx_crc_ok[k]),
                .frame              (rx_frame[36*k +: 36]),
                .edge_left          (edge_left),
                .edge_right         (edge_right),
                .window             (window[k]),
                .ownership_window   (ownership_window),
                .late               (count_late[k]),
                .edge_late          (edge_late[k]),
                .early              (count_early[k]),
                .overflow           (count_overflow[k]),
                .station_error      (count_station_error[k])
            );

            if (k >= 4) begin : neighbor
                assign ownership[k] = ownership_window;
            end
        end
    endgenerate

    // PASS TIMING
    // At the end of the filing tick the builders load the station windows of pass LC-W,
    // the neighbor main windows of pass LC-W-1 and the ownership windows of pass LC-W-2.
    // The station windows are held one crossing, taken at the same edge, so P0 is the
    // tick 0 that follows and every list holds through P1. The ownership window of a
    // pass follows two ticks later, at P2.
    reg  [NE*EW-1:0] station_window_held [0:3];
    reg  [W+1:0]     learned_history;
    reg  [W+1:0]     bad_history;

    always @(posedge clk_core)
        if (filing) begin
            station_window_held[0] <= window[0];
            station_window_held[1] <= window[1];
            station_window_held[2] <= window[2];
            station_window_held[3] <= window[3];
        end

    always @(posedge clk_core)
        if (reset) begin
            learned_history <= {(W+2){1'b0}};
            bad_history     <= {(W+2){1'b0}};
        end else if (filing) begin
            learned_history <= {learned_history[W:0], lc_valid};
            bad_history     <= {bad_history[W:0], |(~rx_present[3:0] | ~rx_crc_ok[3:0])};
        end

    // The crossing count has moved on at the end of tick 0 when the filing tick comes,
    // so a pass reads it one lower than the filing tick does.
    wire        pass_strobe = tick0 && learned;
    wire [3:0]  pass_label  = lc_count - 4'd1 - W[3:0];
    wire [15:0] pass_cc     = cc - W;

    // Complete when slots X to X+W+1 were all delivered after the counter was learned.
    wire pass_complete = &learned_history;
    wire pass_error    = |bad_history[W+1:1];

    // CANDIDATE LISTS
    // The extended phi of a neighbor entry only changes its three upper bits, because
    // phi - 4096 and phi + 4096 of a 12-bit phi are 111 and 001 above it.
    function [24:0] candidate;
        input [EW-1:0] entry;
        input [1:0]    station;
        input [1:0]    origin;             // 0 local, 1 left, 2 right
        begin
            candidate = {entry[22] && (origin == 2'd0 || entry[21:20] == station),
                         origin != 2'd0,
                         origin == 2'd1 ? 3'b111 : origin == 2'd2 ? 3'b001 : 3'b000,
                         entry[19:0]};
        end
    endfunction

    wire [150*W-1:0] station_list [0:3];
    wire [100*W-1:0] ownership_list;

    generate
        for (s = 0; s < 4; s = s + 1) begin : lists
            for (k = 0; k < NE; k = k + 1) begin : entry
                assign station_list[s][25*k +: 25] =
                    candidate(station_window_held[s][EW*k +: EW], s, 2'd0);
                assign station_list[s][25*(NE+k) +: 25] =
                    candidate(window[4][EW*k +: EW], s, 2'd1);
                assign station_list[s][25*(2*NE+k) +: 25] =
                    candidate(window[5][EW*k +: EW], s, 2'd2);
            end
        end
        for (k = 0; k < NE; k = k + 1) begin : owned
            assign ownership_list[25*k +: 25]      = candidate(ownership[4][EW*k +: EW], 2'd1, 2'd1);
            assign ownership_list[25*(NE+k) +: 25] = candidate(ownership[5][EW*k +: EW], 2'd1, 2'd2);
        end
    endgenerate

    // TABLE COMMIT
    // The commit is armed in the filing tick before a P0, so its writes fall between
    // the lookups of two passes, and the label it reports is that of the next pass,
    // sampled in the following filing tick. The crossing count has stepped by then.
    wire [4:0]   road_write_enable;                 // 12, 13, 23, 24, 34
    wire [7:0]   road_write_address;
    wire [17:0]  road_write_data;
    wire         fit_write_enable;
    wire [3:0]   fit_write_mode;
    wire [143:0] fit_write_data;

    table_commit #(
        .ROAD_WRITE_DELAY (-1),
        .FIT_WRITE_DELAY  (3)
    ) commit (
        .clk_core            (clk_core),
        .core_reset          (reset),
        .pass_start          (filing && lc_valid),
        .pass_label          (lc_count - W[3:0]),
        .pass_count          (pass_cc),
        .commit_request      (commit_request),
        .commit_select       (commit_select),
        .commit_address      (commit_address),
        .commit_data         (commit_data),
        .commit_acknowledge  (commit_acknowledge),
        .commit_label        (commit_label),
        .commit_count        (commit_count),
        .road_write_enable   (road_write_enable),
        .road_write_address  (road_write_address),
        .road_write_data     (road_write_data),
        .fit_write_enable    (fit_write_enable),
        .fit_write_mode      (fit_write_mode),
        .fit_write_data      (fit_write_data)
    );

    // TRACK FINDING
    wire [35:0]  phi_fit;
    wire [29:0]  eta_fit;
    wire         rank_error;

    track_finder #(.VARIANT(VARIANT), .W(W)) finder (
        .clk                   (clk_core),
        .core_reset            (reset),
        .pass_strobe           (pass_strobe),
        .pass_label            (pass_label),
        .pass_cc               (pass_cc),
        .pass_error            (pass_error),
        .station1_candidates   (station_list[0]),
        .station2_candidates   (station_list[1]),
        .station3_candidates   (station_list[2]),
        .station4_candidates   (station_list[3]),
        .ownership_candidates  (ownership_list),
        .eta_region            (eta_region),
        .sector_parity         (sector_parity),
        .road12_write_enable   (road_write_enable[0]),
        .road12_write_address  (road_write_address),
        .road12_write_data     (road_write_data),
        .road13_write_enable   (road_write_enable[1]),
        .road13_write_address  (road_write_address),
        .road13_write_data     (road_write_data),
        .road23_write_enable   (road_write_enable[2]),
        .road23_write_address  (road_write_address),
        .road23_write_data     (road_write_data),
        .road24_write_enable   (road_write_enable[3]),
        .road24_write_address  (road_write_address),
        .road24_write_data     (road_write_data),
        .road34_write_enable   (road_write_enable[4]),
        .road34_write_address  (road_write_address),
        .road34_write_data     (road_write_data),
        .fit_write_enable      (fit_write_enable),
        .fit_write_mode        (fit_write_mode),
        .fit_write_data        (fit_write_data),
        .out_rank_valid        (out_rank_valid),
        .out_label             (out_label),
        .out_cc                (out_cc),
        .out_error             (rank_error),
        .out_cand_valid        (out_cand_valid),
        .out_rank_address      (out_rank_address),
        .out_sign              (out_sign),
        .out_phi_fit           (phi_fit),
        .out_eta_fit           (eta_fit)
    );

    // STAGE STROBES
    // strobe_line[n] is high in the first tick of stage Pn.
    reg [8:1] strobe_line;
    reg [8:1] complete_line;
    wire [8:0] strobe = {strobe_line, pass_strobe};

    always @(posedge clk_core)
        if (reset) begin
            strobe_line   <= 8'd0;
            complete_line <= 8'd0;
        end else begin
            strobe_line   <= strobe[7:0];
            complete_line <= {complete_line[7:1], pass_strobe && pass_complete};
        end

    reg complete_p5;

    always @(posedge clk_core)
        if (reset)
            complete_p5 <= 1'b0;
        else if (strobe[4])
            complete_p5 <= complete_line[4];

    assign out_complete = complete_p5;
    assign out_error    = rank_error;

    // FIT PART
    // The fitted values of the sent candidates are registered at P7 and hold through P8,
    // and so does the valid level, so that the transmitter can take them at a word edge
    // that falls between two core edges.
    generate
        for (k = 0; k < 3; k = k + 1) begin : fit_part
            assign out_phi5[5*k +: 5]      = phi_fit[12*k + 7 +: 5];
            assign out_eta5[5*k +: 5]      = eta_fit[10*k + 5 +: 5];
            assign out_phi_fine7[7*k +: 7] = phi_fit[12*k +: 7];
            assign out_eta_fine5[5*k +: 5] = eta_fit[10*k +: 5];
        end
    endgenerate

    assign out_fit_valid = strobe[7] || strobe[8];

endmodule
