// Barrel sector track finder board: shell, core and pins.
module mtf_top #(
    parameter VARIANT             = "B",
    parameter QUALIFY_CYCLES      = 50000,    // 1 ms of clk_ctrl; testbenches may shorten it
    parameter QUALIFY_EDGES_MIN   = 39800,
    parameter QUALIFY_EDGES_MAX   = 40200,
    parameter LOCK_TIMEOUT_CYCLES = 100000
) (
    input  wire        clk_machine_p,
    input  wire        clk_osc,
    input  wire        board_reset_n,

    input  wire [11:0] station_rx_p,
    input  wire [5:0]  neighbor_rx_p,
    output wire [5:0]  neighbor_tx_p,
    output wire [5:0]  sorter_tx_p,
    output wire [3:0]  match_tx_p,

    output wire        sram_a_clk,
    output wire [21:0] sram_a_addr,
    inout  wire [17:0] sram_a_dq,
    output wire        sram_a_adv_ld_n,
    output wire        sram_a_we_n,
    output wire        sram_a_ce_n,
    output wire        sram_a_oe_n,
    output wire        sram_a_cke_n,
    output wire [1:0]  sram_a_bw_n,

    output wire        sram_b_clk,
    output wire [21:0] sram_b_addr,
    inout  wire [17:0] sram_b_dq,
    output wire        sram_b_adv_ld_n,
    output wire        sram_b_we_n,
    output wire        sram_b_ce_n,
    output wire        sram_b_oe_n,
    output wire        sram_b_cke_n,
    output wire [1:0]  sram_b_bw_n,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    genvar k;

    // CLOCKS
    wire clk_ctrl, clk_local40, clk_edge_left, clk_edge_right;
    wire clk_word_left, clk_word_right, clk_core, clk_cross;
    wire local_pll_lock, link_pll_lock;
    wire link_pll_reset, link_pll_standby, reference_select, reference_mode;
    wire edge_stop_left, edge_stop_right;
    wire divider_reset_left, divider_reset_right;
    wire divider_align_left, divider_align_right;

    mtf_clocks clocks (
        .clk_osc              (clk_osc),
        .clk_machine          (clk_machine_p),
        .local_pll_reset      (1'b0),
        .local_pll_standby    (1'b0),
        .link_pll_reset       (link_pll_reset),
        .link_pll_standby     (link_pll_standby),
        .reference_select     (reference_select),
        .edge_stop_left       (edge_stop_left),
        .edge_stop_right      (edge_stop_right),
        .divider_reset_left   (divider_reset_left),
        .divider_reset_right  (divider_reset_right),
        .divider_align_left   (divider_align_left),
        .divider_align_right  (divider_align_right),
        .clk_ctrl             (clk_ctrl),
        .clk_local40          (clk_local40),
        .clk_edge_left        (clk_edge_left),
        .clk_edge_right       (clk_edge_right),
        .clk_word_left        (clk_word_left),
        .clk_word_right       (clk_word_right),
        .clk_core             (clk_core),
        .clk_cross            (clk_cross),
        .local_pll_lock       (local_pll_lock),
        .link_pll_lock        (link_pll_lock)
    );

    // SEQUENCER AND STROBES
    wire        ctrl_reset, link_reset_left, link_reset_right, core_reset, core_set, link_set;
    wire [2:0]  reset_held, reset_seen, reset_request;
    wire        resync, force_local, rank_write_pending;
    wire        check_enable, divider_run, release_on_tick1;
    wire        cross_check_done, cross_check_good;
    wire        divider_check_done, divider_good_left, divider_good_right;
    wire        output_running, machine_clock_present, link_pll_locked, local_reference;
    wire [3:0]  sequencer_state;
    wire [15:0] clock_losses, clock_relocks, lock_retries, divider_retries;
    wire        tick0;
    wire [1:0]  word_phase_left, word_phase_right;
    wire [1:0]  crossing_samples_left, crossing_samples_right;
    wire        lc_valid;

    clock_sequencer #(
        .QUALIFY_CYCLES       (QUALIFY_CYCLES),
        .QUALIFY_EDGES_MIN    (QUALIFY_EDGES_MIN),
        .QUALIFY_EDGES_MAX    (QUALIFY_EDGES_MAX),
        .LOCK_TIMEOUT_CYCLES  (LOCK_TIMEOUT_CYCLES)
    ) sequencer (
        .clk_ctrl               (clk_ctrl),
        .board_reset_n          (board_reset_n),
        .local_pll_lock         (local_pll_lock),
        .clk_machine            (clk_machine_p),
        .clk_core               (clk_core),
        .clk_word_left          (clk_word_left),
        .clk_word_right         (clk_word_right),
        .tick0                  (tick0),
        .word_phase_left        (word_phase_left),
        .word_phase_right       (word_phase_right),
        .link_pll_lock          (link_pll_lock),
        .link_pll_reset         (link_pll_reset),
        .link_pll_standby       (link_pll_standby),
        .reference_select       (reference_select),
        .reference_mode         (reference_mode),
        .edge_stop_left         (edge_stop_left),
        .edge_stop_right        (edge_stop_right),
        .divider_align_left     (divider_align_left),
        .divider_align_right    (divider_align_right),
        .check_enable           (check_enable),
        .divider_run            (divider_run),
        .release_on_tick1       (release_on_tick1),
        .cross_check_done       (cross_check_done),
        .cross_check_good       (cross_check_good),
        .divider_check_done     (divider_check_done),
        .divider_good_left      (divider_good_left),
        .divider_good_right     (divider_good_right),
        .resync                 (resync),
        .reset_request          (reset_request),
        .force_local            (force_local),
        .rank_write_pending     (rank_write_pending),
        .lc_learned             (lc_valid),
        .ctrl_reset             (ctrl_reset),
        .link_reset_left        (link_reset_left),
        .link_reset_right       (link_reset_right),
        .core_reset             (core_reset),
        .core_set               (core_set),
        .link_set               (link_set),
        .reset_held             (reset_held),
        .reset_seen             (reset_seen),
        .output_running         (output_running),
        .machine_clock_present  (machine_clock_present),
        .link_pll_locked        (link_pll_locked),
        .local_reference        (local_reference),
        .sequencer_state        (sequencer_state),
        .clock_losses           (clock_losses),
        .clock_relocks          (clock_relocks),
        .lock_retries           (lock_retries),
        .divider_retries        (divider_retries)
    );

    crossing_strobes strobes (
        .clk_cross            (clk_cross),
        .clk_core             (clk_core),
        .clk_word_left        (clk_word_left),
        .clk_word_right       (clk_word_right),
        .check_enable         (check_enable),
        .divider_run          (divider_run),
        .release_on_tick1     (release_on_tick1),
        .tick0                (tick0),
        .word_phase_left      (word_phase_left),
        .word_phase_right     (word_phase_right),
        .crossing_samples_left  (crossing_samples_left),
        .crossing_samples_right (crossing_samples_right),
        .divider_reset_left   (divider_reset_left),
        .divider_reset_right  (divider_reset_right),
        .cross_check_done     (cross_check_done),
        .cross_check_good     (cross_check_good),
        .divider_check_done   (divider_check_done),
        .divider_good_left    (divider_good_left),
        .divider_good_right   (divider_good_right)
    );

    // SERIALIZER RESETS
    // The serializers are held only while the dividers are, and leave reset on a word edge of
    // their side, so they take the same load parity, and the same latency, after every clock
    // restart. Link resets leave them running, so a held link sends flagged idle frames.
    reg [1:0] serializer_hold_left  = 2'b11;
    reg [1:0] serializer_hold_right = 2'b11;
    wire      serializer_reset_left  = serializer_hold_left[1];
    wire      serializer_reset_right = serializer_hold_right[1];

    always @(posedge clk_word_left or negedge divider_run)
        if (!divider_run)
            serializer_hold_left <= 2'b11;
        else
            serializer_hold_left <= {serializer_hold_left[0], 1'b0};

    always @(posedge clk_word_right or negedge divider_run)
        if (!divider_run)
            serializer_hold_right <= 2'b11;
        else
            serializer_hold_right <= {serializer_hold_right[0], 1'b0};

    // LINK RECEIVERS
    // A resync realigns the receivers through their link reset.
    // Links 0..3 are stations 1..4 on the left side, 4 and 5 the left and right neighbors
    // on the right side.
    wire [17:0]  rx_pads_all = {neighbor_rx_p, station_rx_p};
    wire [71:0]  word_data;
    wire [215:0] frame_data;
    wire [5:0]   frame_present, frame_crc_ok, link_aligned;
    wire [125:0] link_taps;
    wire [71:0]  link_rotations;
    wire [95:0]  crc_error_count, realign_count;
    wire [215:0] rx_frame;
    wire [5:0]   rx_present, rx_crc_ok;

    generate
        for (k = 0; k < 6; k = k + 1) begin : receiver
            localparam RIGHT = (k >= 4);
            wire link_reset_unit, core_reset_unit;

            unit_reset #(.UNIT(1 + k)) link_reset_copy (
                .clk           (RIGHT ? clk_word_right : clk_word_left),
                .set           (link_set),
                .domain_reset  (RIGHT ? link_reset_right : link_reset_left),
                .reset         (link_reset_unit)
            );

            unit_reset #(.UNIT(7 + k)) core_reset_copy (
                .clk           (clk_core),
                .set           (core_set),
                .domain_reset  (core_reset),
                .reset         (core_reset_unit)
            );

            link_receiver #(
                .EMPTY_STATIONS (k < 4 ? (4'b0001 << k) : 4'b0000)
            ) unit (
                .clk_edge         (RIGHT ? clk_edge_right : clk_edge_left),
                .clk_word         (RIGHT ? clk_word_right : clk_word_left),
                .link_reset       (link_reset_unit),
                .word_phase       (RIGHT ? word_phase_right : word_phase_left),
                .pad              (rx_pads_all[3*k +: 3]),
                .realign          (1'b0),
                .word_data        (word_data[12*k +: 12]),
                .frame_data       (frame_data[36*k +: 36]),
                .frame_present    (frame_present[k]),
                .frame_crc_ok     (frame_crc_ok[k]),
                .aligned          (link_aligned[k]),
                .taps             (link_taps[21*k +: 21]),
                .rotations        (link_rotations[12*k +: 12]),
                .crc_error_count  (crc_error_count[16*k +: 16]),
                .realign_count    (realign_count[16*k +: 16]),
                .clk_core         (clk_core),
                .core_reset       (core_reset_unit),
                .tick0            (tick0),
                .rx_frame         (rx_frame[36*k +: 36]),
                .rx_present       (rx_present[k]),
                .rx_crc_ok        (rx_crc_ok[k])
            );
        end
    endgenerate

    // CORE
    wire [3:0]   eta_region;
    wire         sector_parity;
    wire [7:0]   edge_left_core, edge_right_core;
    wire         table_commit_request, table_commit_acknowledge;
    wire [2:0]   table_commit_select;
    wire [7:0]   table_commit_address;
    wire [143:0] table_commit_data;
    wire [3:0]   table_commit_label;
    wire [15:0]  table_commit_count;
    wire [3:0]   lc;
    wire [15:0]  cc;
    wire         out_rank_valid, out_error, out_complete, out_fit_valid;
    wire [3:0]   out_label;
    wire [15:0]  out_cc;
    wire [2:0]   out_cand_valid, out_sign;
    wire [65:0]  out_rank_address;
    wire [14:0]  out_phi5, out_eta5, out_eta_fine5;
    wire [20:0]  out_phi_fine7;
    wire [5:0]   count_late, count_early, count_overflow, count_station_error, count_label_error;
    wire         count_edge_late;
    wire         variant_b;

    wire core_reset_core;

    unit_reset #(.UNIT(13)) core_reset_copy (
        .clk           (clk_core),
        .set           (core_set),
        .domain_reset  (core_reset),
        .reset         (core_reset_core)
    );

    mtf_core #(.VARIANT(VARIANT)) core (
        .clk_core             (clk_core),
        .core_reset           (core_reset_core),
        .tick0                (tick0),
        .rx_frame             (rx_frame),
        .rx_present           (rx_present),
        .rx_crc_ok            (rx_crc_ok),
        .eta_region           (eta_region),
        .edge_left            (edge_left_core),
        .edge_right           (edge_right_core),
        .sector_parity        (sector_parity),
        .commit_request       (table_commit_request),
        .commit_select        (table_commit_select),
        .commit_address       (table_commit_address),
        .commit_data          (table_commit_data),
        .commit_acknowledge   (table_commit_acknowledge),
        .commit_label         (table_commit_label),
        .commit_count         (table_commit_count),
        .lc                   (lc),
        .lc_valid             (lc_valid),
        .cc                   (cc),
        .out_rank_valid       (out_rank_valid),
        .out_label            (out_label),
        .out_cc               (out_cc),
        .out_error            (out_error),
        .out_complete         (out_complete),
        .out_cand_valid       (out_cand_valid),
        .out_rank_address     (out_rank_address),
        .out_sign             (out_sign),
        .out_fit_valid        (out_fit_valid),
        .out_phi5             (out_phi5),
        .out_eta5             (out_eta5),
        .out_phi_fine7        (out_phi_fine7),
        .out_eta_fine5        (out_eta_fine5),
        .count_late           (count_late),
        .count_early          (count_early),
        .count_overflow       (count_overflow),
        .count_station_error  (count_station_error),
        .count_label_error    (count_label_error),
        .count_edge_late      (count_edge_late),
        .variant_b            (variant_b)
    );

    // CROSSING LABEL IN THE WORD DOMAIN
    // The core's label changes at crossing boundaries and names the frame received
    // HANDOVER_CROSSINGS slots before. The falling left word edge in the middle of word
    // phase 1 takes it 12.5 ns after it changes, and the label of the next crossing is
    // loaded at the start of that crossing.
    // A core reset clears LC, which then stands still until it is learned and steps by one
    // per crossing after that. The label is loaded only on such a step, so it stands still
    // from the reset until the crossing after the learning.
    localparam HANDOVER_CROSSINGS = 3;

    reg [3:0]  lc_word             = 4'd0;
    reg [3:0]  lc_word_last        = 4'd0;
    reg [3:0]  crossing_label_left = 4'd0;

    always @(negedge clk_word_left)
        if (word_phase_left == 2'd1)
            lc_word <= lc;

    always @(posedge clk_word_left)
        if (word_phase_left == 2'd2) begin
            lc_word_last <= lc_word;
            if (lc_word == lc_word_last + 4'd1)
                crossing_label_left <= lc_word + HANDOVER_CROSSINGS + 1;
        end

    // BOUNDARY FORWARDER AND NEIGHBOR TRANSMITTERS
    // The neighbor outputs share bank 6 with the station inputs, so both transmitters
    // serialize on the left clocks and load the forwarder's word a whole word period after
    // it changes.
    wire [7:0]  edge_left, edge_right;
    wire        left_send, right_send;
    wire [11:0] left_word, right_word;
    wire [3:0]  send_label;
    wire [11:0] left_link_word, right_link_word;
    wire [15:0] left_delayed, left_dropped, right_delayed, right_dropped;

    wire link_reset_forwarder, link_reset_left_tx, link_reset_right_tx;

    unit_reset #(.UNIT(14)) forwarder_reset (
        .clk           (clk_word_left),
        .set           (link_set),
        .domain_reset  (link_reset_left),
        .reset         (link_reset_forwarder)
    );

    unit_reset #(.UNIT(15)) left_transmitter_reset (
        .clk           (clk_word_left),
        .set           (link_set),
        .domain_reset  (link_reset_left),
        .reset         (link_reset_left_tx)
    );

    unit_reset #(.UNIT(16)) right_transmitter_reset (
        .clk           (clk_word_left),
        .set           (link_set),
        .domain_reset  (link_reset_left),
        .reset         (link_reset_right_tx)
    );

    boundary_forwarder forwarder (
        .clk_word                (clk_word_left),
        .link_reset              (link_reset_forwarder),
        .word_phase              (word_phase_left),
        .crossing_label          (crossing_label_left),
        .edge_left               (edge_left),
        .edge_right              (edge_right),
        .hold                    (variant_b),
        .station_word            (word_data[47:0]),
        .station_frame           (frame_data[143:0]),
        .station_aligned         (link_aligned[3:0]),
        .left_send               (left_send),
        .left_word               (left_word),
        .right_send              (right_send),
        .right_word              (right_word),
        .send_label              (send_label),
        .left_delayed            (left_delayed),
        .left_dropped            (left_dropped),
        .right_delayed           (right_delayed),
        .right_dropped           (right_dropped)
    );

    neighbor_transmitter left_transmitter (
        .clk_word_left     (clk_word_left),
        .link_reset_left   (link_reset_left_tx),
        .word_phase_left   (word_phase_left),
        .output_running    (output_running),
        .send_label        (send_label),
        .send              (left_send),
        .send_word         (left_word),
        .clk_edge_right    (clk_edge_left),
        .clk_word_right    (clk_word_left),
        .serializer_reset  (serializer_reset_left),
        .pad               (neighbor_tx_p[2:0]),
        .link_word         (left_link_word)
    );

    neighbor_transmitter right_transmitter (
        .clk_word_left     (clk_word_left),
        .link_reset_left   (link_reset_right_tx),
        .word_phase_left   (word_phase_left),
        .output_running    (output_running),
        .send_label        (send_label),
        .send              (right_send),
        .send_word         (right_word),
        .clk_edge_right    (clk_edge_left),
        .clk_word_right    (clk_word_left),
        .serializer_reset  (serializer_reset_left),
        .pad               (neighbor_tx_p[5:3]),
        .link_word         (right_link_word)
    );

    // Spy copies of the neighbor output frames, IDLE frames included, collected from the words
    // that the serializers take. A frame starts with word 0 in word phase 2, so that word goes
    // to the top of the frame and the whole frame is complete at the end of the next phase 1.
    reg [71:0] neighbor_tx_collect, neighbor_tx_frames;

    always @(posedge clk_word_left) begin
        case (word_phase_left)
            2'd2: begin
                neighbor_tx_collect[35:24] <= left_link_word;
                neighbor_tx_collect[71:60] <= right_link_word;
            end
            2'd0: begin
                neighbor_tx_collect[23:12] <= left_link_word;
                neighbor_tx_collect[59:48] <= right_link_word;
            end
            default: begin
                neighbor_tx_collect[11:0]  <= left_link_word;
                neighbor_tx_collect[47:36] <= right_link_word;
            end
        endcase
        if (word_phase_left == 2'd2)
            neighbor_tx_frames <= neighbor_tx_collect;
    end

    // SRAM PORTS
    // Both ports and the sorter transmitter run on the right word clock, because the rank
    // bits of both SRAMs and the sorter link sit on the right side of the device.
    wire [17:0] rank_data_a, rank_data_b;
    wire        rank_next_a_slot0, rank_next_a_slot1, rank_next_b_slot0;
    wire        rank_write_request, rank_write_acknowledge, write_outstanding;
    wire [21:0] rank_write_address;
    wire [17:0] rank_write_data;
    wire [15:0] rank_write_count;
    wire        write_slot;
    wire [21:0] write_slot_address;
    wire [17:0] write_slot_data;

    wire link_reset_sram_a, link_reset_sram_b;

    unit_reset #(.UNIT(17)) sram_a_reset (
        .clk           (clk_word_right),
        .set           (link_set),
        .domain_reset  (link_reset_right),
        .reset         (link_reset_sram_a)
    );

    unit_reset #(.UNIT(18)) sram_b_reset (
        .clk           (clk_word_right),
        .set           (link_set),
        .domain_reset  (link_reset_right),
        .reset         (link_reset_sram_b)
    );

    sram_port #(.ROLE("A")) sram_a (
        .clk_word              (clk_word_right),
        .link_reset            (link_reset_sram_a),
        .crossing_samples      (crossing_samples_right),
        .out_rank_valid        (out_rank_valid),
        .out_cc                (out_cc),
        .slot0_address         (out_rank_address[21:0]),
        .slot1_address         (out_rank_address[65:44]),
        .rank_data             (rank_data_a),
        .rank_valid_slot0      (),
        .rank_valid_slot1      (),
        .rank_next_slot0       (rank_next_a_slot0),
        .rank_next_slot1       (rank_next_a_slot1),
        .write_request         (rank_write_request),
        .write_address         (rank_write_address),
        .write_data            (rank_write_data),
        .write_acknowledge     (rank_write_acknowledge),
        .write_cc              (rank_write_count),
        .write_outstanding     (write_outstanding),
        .write_slot            (write_slot),
        .write_slot_address    (write_slot_address),
        .write_slot_data       (write_slot_data),
        .follow_write_slot     (1'b0),
        .follow_write_address  (22'd0),
        .follow_write_data     (18'd0),
        .sram_clk              (sram_a_clk),
        .sram_addr             (sram_a_addr),
        .sram_adv_ld_n         (sram_a_adv_ld_n),
        .sram_we_n             (sram_a_we_n),
        .sram_ce_n             (sram_a_ce_n),
        .sram_oe_n             (sram_a_oe_n),
        .sram_cke_n            (sram_a_cke_n),
        .sram_bw_n             (sram_a_bw_n),
        .sram_dq               (sram_a_dq)
    );

    sram_port #(.ROLE("B")) sram_b (
        .clk_word              (clk_word_right),
        .link_reset            (link_reset_sram_b),
        .crossing_samples      (crossing_samples_right),
        .out_rank_valid        (out_rank_valid),
        .out_cc                (out_cc),
        .slot0_address         (out_rank_address[43:22]),
        .slot1_address         (22'd0),
        .rank_data             (rank_data_b),
        .rank_valid_slot0      (),
        .rank_valid_slot1      (),
        .rank_next_slot0       (rank_next_b_slot0),
        .rank_next_slot1       (),
        .write_request         (1'b0),
        .write_address         (22'd0),
        .write_data            (18'd0),
        .write_acknowledge     (),
        .write_cc              (),
        .write_outstanding     (),
        .write_slot            (),
        .write_slot_address    (),
        .write_slot_data       (),
        .follow_write_slot     (write_slot),
        .follow_write_address  (write_slot_address),
        .follow_write_data     (write_slot_data),
        .sram_clk              (sram_b_clk),
        .sram_addr             (sram_b_addr),
        .sram_adv_ld_n         (sram_b_adv_ld_n),
        .sram_we_n             (sram_b_we_n),
        .sram_ce_n             (sram_b_ce_n),
        .sram_oe_n             (sram_b_oe_n),
        .sram_cke_n            (sram_b_cke_n),
        .sram_bw_n             (sram_b_bw_n),
        .sram_dq               (sram_b_dq)
    );

    // SORTER AND MATCH TRANSMITTERS
    // A frame of an incomplete pass goes out as flagged idle, like every frame before the
    // output runs. The sorter link is on the right side with the rank reads, the match link
    // on the left. Each side takes its own copy of the core record.
    wire [71:0] spy_sorter_frame;
    wire [15:0] spy_cc;
    wire [47:0] spy_match_frame;

    wire link_reset_sorter, link_reset_match;

    unit_reset #(.UNIT(19)) sorter_reset (
        .clk           (clk_word_right),
        .set           (link_set),
        .domain_reset  (link_reset_right),
        .reset         (link_reset_sorter)
    );

    unit_reset #(.UNIT(20)) match_reset (
        .clk           (clk_word_left),
        .set           (link_set),
        .domain_reset  (link_reset_left),
        .reset         (link_reset_match)
    );

    output_transmitter #(.SORTER_LINK(1), .MATCH_LINK(0)) sorter_transmitter (
        .clk_word            (clk_word_right),
        .clk_edge            (clk_edge_right),
        .link_reset          (link_reset_sorter),
        .serializer_reset    (serializer_reset_right),
        .crossing_samples    (crossing_samples_right),
        .output_running      (output_running),
        .match_data          (variant_b),
        .out_rank_valid      (out_rank_valid && out_complete),
        .out_label           (out_label),
        .out_cc              (out_cc),
        .out_error           (out_error),
        .cand_valid          (out_cand_valid),
        .sign                (out_sign),
        .out_fit_valid       (out_fit_valid),
        .phi5                (out_phi5),
        .eta5                (out_eta5),
        .phi_fine7           (out_phi_fine7),
        .eta_fine5           (out_eta_fine5),
        .rank_data_a         (rank_data_a),
        .rank_next_a_slot0   (rank_next_a_slot0),
        .rank_next_a_slot1   (rank_next_a_slot1),
        .rank_data_b         (rank_data_b),
        .rank_next_b_slot0   (rank_next_b_slot0),
        .sorter_tx_p         (sorter_tx_p),
        .match_tx_p          (),
        .spy_strobe          (),
        .spy_label           (),
        .spy_cc              (),
        .spy_sorter_frame    (spy_sorter_frame),
        .spy_match_frame     ()
    );

    output_transmitter #(.SORTER_LINK(0), .MATCH_LINK(1)) match_transmitter (
        .clk_word            (clk_word_left),
        .clk_edge            (clk_edge_left),
        .link_reset          (link_reset_match),
        .serializer_reset    (serializer_reset_left),
        .crossing_samples    (crossing_samples_left),
        .output_running      (output_running),
        .match_data          (variant_b),
        .out_rank_valid      (out_rank_valid && out_complete),
        .out_label           (out_label),
        .out_cc              (out_cc),
        .out_error           (out_error),
        .cand_valid          (out_cand_valid),
        .sign                (out_sign),
        .out_fit_valid       (out_fit_valid),
        .phi5                (out_phi5),
        .eta5                (out_eta5),
        .phi_fine7           (out_phi_fine7),
        .eta_fine5           (out_eta_fine5),
        .rank_data_a         (18'd0),
        .rank_next_a_slot0   (1'b0),
        .rank_next_a_slot1   (1'b0),
        .rank_data_b         (18'd0),
        .rank_next_b_slot0   (1'b0),
        .sorter_tx_p         (),
        .match_tx_p          (match_tx_p),
        .spy_strobe          (),
        .spy_label           (),
        .spy_cc              (spy_cc),
        .spy_sorter_frame    (),
        .spy_match_frame     (spy_match_frame)
    );

    // COUNTERS
    // Counter j of link k: 0 CRC errors, 1 late, 2 early, 3 overflow, 4 station errors,
    // 5 label errors, 6 realignments, 7 edge late (station link 2) or forwarder drops
    // (neighbor links). Each counts in its own domain and crosses to the register bus from a
    // Gray code register of that domain. A Gray code formed after the crossing could be
    // sampled while its bits settle and read as a count that never existed.
    function [7:0] gray;
        input [7:0] value;
        gray = value ^ (value >> 1);
    endfunction

    reg  [7:0]   core_count [0:29];
    wire [383:0] link_counters;
    wire [4:0]   core_pulse [0:5];
    integer      index;

    generate
        for (k = 0; k < 6; k = k + 1) begin : core_counts
            assign core_pulse[k] = {count_label_error[k], count_station_error[k],
                                    count_overflow[k], count_early[k], count_late[k]};
        end
    endgenerate

    reg  [7:0]   core_gray  [0:29];
    wire         core_reset_counters;

    unit_reset #(.UNIT(21)) counters_core_reset (
        .clk           (clk_core),
        .set           (core_set),
        .domain_reset  (core_reset),
        .reset         (core_reset_counters)
    );

    always @(posedge clk_core)
        if (core_reset_counters) begin
            for (index = 0; index < 30; index = index + 1) begin
                core_count[index] <= 8'd0;
                core_gray[index]  <= 8'd0;
            end
        end else begin
            for (index = 0; index < 30; index = index + 1) begin
                if (core_pulse[index / 5][index % 5])
                    core_count[index] <= core_count[index] + 8'd1;
                core_gray[index] <= gray(core_count[index]);
            end
        end

    reg [7:0] edge_late_count;
    reg [7:0] edge_late_gray;

    always @(posedge clk_core)
        if (core_reset_counters) begin
            edge_late_count <= 8'd0;
            edge_late_gray  <= 8'd0;
        end else begin
            if (count_edge_late)
                edge_late_count <= edge_late_count + 8'd1;
            edge_late_gray <= gray(edge_late_count);
        end

    // The forwarder can drop up to three frames in one decision, so the reported count
    // follows it one step per cycle to keep the Gray code to single steps.
    wire [15:0] forwarder_drops [0:1];
    reg  [7:0]  drops_reported  [0:1];
    reg  [7:0]  drops_gray      [0:1];
    integer     side;

    assign forwarder_drops[0] = left_dropped;
    assign forwarder_drops[1] = right_dropped;

    wire link_reset_drops;

    unit_reset #(.UNIT(22)) drops_reset (
        .clk           (clk_word_left),
        .set           (link_set),
        .domain_reset  (link_reset_left),
        .reset         (link_reset_drops)
    );

    always @(posedge clk_word_left)
        if (link_reset_drops) begin
            drops_reported[0] <= 8'd0;
            drops_reported[1] <= 8'd0;
            drops_gray[0]     <= 8'd0;
            drops_gray[1]     <= 8'd0;
        end else begin
            for (side = 0; side < 2; side = side + 1) begin
                if (drops_reported[side] != forwarder_drops[side][7:0])
                    drops_reported[side] <= drops_reported[side] + 8'd1;
                drops_gray[side] <= gray(drops_reported[side]);
            end
        end

    generate
        for (k = 0; k < 6; k = k + 1) begin : word_counts
            reg [7:0] crc_gray, realign_gray;

            if (k >= 4) begin : right
                always @(posedge clk_word_right) begin
                    crc_gray     <= gray(crc_error_count[16*k +: 8]);
                    realign_gray <= gray(realign_count[16*k +: 8]);
                end
            end else begin : left
                always @(posedge clk_word_left) begin
                    crc_gray     <= gray(crc_error_count[16*k +: 8]);
                    realign_gray <= gray(realign_count[16*k +: 8]);
                end
            end

            assign link_counters[64*k +: 8]      = crc_gray;
            assign link_counters[64*k + 8 +: 8]  = core_gray[5*k];
            assign link_counters[64*k + 16 +: 8] = core_gray[5*k + 1];
            assign link_counters[64*k + 24 +: 8] = core_gray[5*k + 2];
            assign link_counters[64*k + 32 +: 8] = core_gray[5*k + 3];
            assign link_counters[64*k + 40 +: 8] = core_gray[5*k + 4];
            assign link_counters[64*k + 48 +: 8] = realign_gray;
            assign link_counters[64*k + 56 +: 8] = (k == 4) ? drops_gray[0] :
                                                   (k == 5) ? drops_gray[1] :
                                                   (k == 1) ? edge_late_gray : 8'd0;
        end
    endgenerate

    // SPY BUFFER AND REGISTER BUS
    wire        spy_arm, spy_trigger;
    wire [10:0] spy_post_trigger, spy_read_entry, spy_pointer;
    wire [3:0]  spy_read_word;
    wire [31:0] spy_read_data;
    wire        spy_read_allowed, spy_capturing, spy_stopped, spy_wrapped, spy_triggered;
    wire [15:0] spy_last_count;

    wire link_reset_spy;

    unit_reset #(.UNIT(23)) spy_reset (
        .clk           (clk_word_left),
        .set           (link_set),
        .domain_reset  (link_reset_left),
        .reset         (link_reset_spy)
    );

    spy_buffer spy (
        .clk_word_left       (clk_word_left),
        .link_reset_left     (link_reset_spy),
        .word_phase_left     (word_phase_left),
        .station_frames      (frame_data[143:0]),
        .sorter_frame        (spy_sorter_frame),
        .match_frame         (spy_match_frame),
        .crossing_count      (spy_cc),
        .clk_word_right      (clk_word_right),
        .word_phase_right    (word_phase_right),
        .neighbor_rx_frames  (frame_data[215:144]),
        .neighbor_tx_frames  (neighbor_tx_frames),
        .clk_ctrl            (clk_ctrl),
        .ctrl_reset          (ctrl_reset),
        .arm                 (spy_arm),
        .trigger             (spy_trigger),
        .post_trigger        (spy_post_trigger),
        .read_entry          (spy_read_entry),
        .read_word           (spy_read_word),
        .read_data           (spy_read_data),
        .read_allowed        (spy_read_allowed),
        .pointer             (spy_pointer),
        .capturing           (spy_capturing),
        .stopped             (spy_stopped),
        .wrapped             (spy_wrapped),
        .triggered           (spy_triggered),
        .last_count          (spy_last_count)
    );

    register_bus registers (
        .clk_ctrl                  (clk_ctrl),
        .ctrl_reset                (ctrl_reset),
        .clk_word_left             (clk_word_left),
        .clk_core                  (clk_core),
        .spi_sclk                  (spi_sclk),
        .spi_cs_n                  (spi_cs_n),
        .spi_mosi                  (spi_mosi),
        .spi_miso                  (spi_miso),
        .reset_held                (reset_held),
        .reset_seen                (reset_seen),
        .resync                    (resync),
        .reset_request             (reset_request),
        .force_local               (force_local),
        .rank_write_pending        (rank_write_pending),
        .machine_clock_present     (machine_clock_present),
        .link_pll_locked           (link_pll_locked),
        .local_reference           (local_reference),
        .output_running            (output_running),
        .sequencer_state           (sequencer_state),
        .clock_losses              (clock_losses),
        .clock_relocks             (clock_relocks),
        .lock_retries              (lock_retries),
        .divider_retries           (divider_retries),
        .variant_b                 (variant_b),
        .edge_left                 (edge_left),
        .edge_right                (edge_right),
        .edge_left_core            (edge_left_core),
        .edge_right_core           (edge_right_core),
        .eta_region                (eta_region),
        .sector_parity             (sector_parity),
        .table_commit_request      (table_commit_request),
        .table_commit_select       (table_commit_select),
        .table_commit_address      (table_commit_address),
        .table_commit_data         (table_commit_data),
        .table_commit_acknowledge  (table_commit_acknowledge),
        .table_commit_label        (table_commit_label),
        .table_commit_count        (table_commit_count),
        .rank_write_request        (rank_write_request),
        .rank_write_address        (rank_write_address),
        .rank_write_data           (rank_write_data),
        .rank_write_acknowledge    (rank_write_acknowledge),
        .rank_write_count          (rank_write_count),
        .link_aligned              (link_aligned),
        .link_taps                 (link_taps),
        .link_rotations            (link_rotations),
        .link_counters             (link_counters),
        .spy_arm                   (spy_arm),
        .spy_trigger               (spy_trigger),
        .spy_post_trigger          (spy_post_trigger),
        .spy_read_entry            (spy_read_entry),
        .spy_read_word             (spy_read_word),
        .spy_read_data             (spy_read_data),
        .spy_read_allowed          (spy_read_allowed),
        .spy_pointer               (spy_pointer),
        .spy_capturing             (spy_capturing),
        .spy_stopped               (spy_stopped),
        .spy_wrapped               (spy_wrapped),
        .spy_triggered             (spy_triggered),
        .spy_last_count            (spy_last_count)
    );

endmodule
