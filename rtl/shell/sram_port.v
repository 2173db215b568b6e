// One NoBL SRAM port: rank reads and table writes in the fixed word slots of each crossing.
module sram_port #(
    parameter ROLE = "A"                    // "A" reads candidates 0 and 2 and owns the write handshake, "B" reads candidate 1
) (
    input  wire        clk_word,            // clk_word_right
    input  wire        link_reset,
    input  wire [1:0]  crossing_samples,    // from crossing_strobes, right side

    // Rank part of the core record at P5 (clk_core, from tick 1 for two ticks)
    input  wire        out_rank_valid,
    input  wire [15:0] out_cc,
    input  wire [21:0] slot0_address,       // A candidate 0, B candidate 1
    input  wire [21:0] slot1_address,       // A candidate 2, unused in B

    // Returned data, valid in the word cycle after the capture edge
    output wire [17:0] rank_data,
    output reg         rank_valid_slot0,    // word phase 0 of the crossing after next
    output reg         rank_valid_slot1,    // word phase 1 of the crossing after next, A only
    output wire        rank_next_slot0,     // rank_valid_slot0 of the next cycle
    output wire        rank_next_slot1,     // rank_valid_slot1 of the next cycle

    // Table write handshake from clk_ctrl, A only
    input  wire        write_request,       // level, held with address and data until acknowledged
    input  wire [21:0] write_address,
    input  wire [17:0] write_data,
    output reg         write_acknowledge,   // level, dropped after the request falls
    output reg  [15:0] write_cc,            // first sorter frame that sees the write, valid with the acknowledge
    output wire        write_outstanding,   // request seen and not yet acknowledged

    // Write slot shared by both ports, driven by A and followed by B
    output reg         write_slot,
    output reg  [21:0] write_slot_address,
    output reg  [17:0] write_slot_data,
    input  wire        follow_write_slot,
    input  wire [21:0] follow_write_address,
    input  wire [17:0] follow_write_data,

    // SRAM pins
    output wire        sram_clk,
    output wire [21:0] sram_addr,
    output wire        sram_adv_ld_n,
    output wire        sram_we_n,
    output wire        sram_ce_n,
    output wire        sram_oe_n,
    output wire        sram_cke_n,
    output wire [1:0]  sram_bw_n,
    inout  wire [17:0] sram_dq
);

    localparam HANDSHAKE = (ROLE == "A");
    localparam SECOND_READ = (ROLE == "A");

    // WORD PHASES
    // A request is presented in one word cycle and leaves the pad register at the edge that
    // ends it. The core record changes at the start of tick 1 and holds for two ticks. The
    // falling word edge in the middle of word phase 2 takes it 8.33 ns after that core edge,
    // which is the port's only core-to-word crossing. The slot-0 read is presented in the
    // rest of phase 2 and leaves at the crossing boundary, the slot-1 read follows in phase 0
    // of the next crossing and the write takes phase 1.
    // The phase flags are the port's own and follow word_phase as the output transmitter's
    // do, so no other unit shares their decode.
    wire crossing_end = crossing_samples[1] ^ crossing_samples[0];

    (* keep *) reg phase_slot0 = 1'b0;
    (* keep *) reg phase_slot1 = 1'b1;     // word_phase starts at 0
    (* keep *) reg phase_slot2 = 1'b0;

    always @(posedge clk_word) begin
        phase_slot1 <= crossing_end || phase_slot0;
        phase_slot2 <= !crossing_end && phase_slot1;
        phase_slot0 <= !crossing_end && phase_slot2;
    end

    // The capture enable and the pad multiplexer select are copies of phase_slot0. Each
    // takes its own output, which is low in phase 1, only to stay a separate register.
    (* keep *) reg capture_core = 1'b0;
    (* keep *) reg slot0_cycle  = 1'b0;

    always @(posedge clk_word) begin
        capture_core <= !crossing_end && phase_slot2 && !capture_core;
        slot0_cycle  <= !crossing_end && phase_slot2 && !slot0_cycle;
    end

    // CORE CAPTURE
    // The two ports' valid copies start from different values, which only keeps synthesis
    // from merging them into one register far from both sets of pads. The link reset holds
    // the port until the first capture.
    reg        core_valid   = (ROLE == "B");
    reg [15:0] core_cc      = 16'd0;
    reg [21:0] core_address = 22'd0;
    reg [21:0] next_address = 22'd0;

    always @(negedge clk_word)
        if (capture_core) begin
            core_valid   <= out_rank_valid;
            core_cc      <= out_cc;
            core_address <= slot0_address;
            next_address <= slot1_address;
        end

    // RECORD CAPTURE
    reg        record_valid;
    reg [15:0] record_cc;

    always @(posedge clk_word) begin
        if (link_reset) begin
            record_valid <= 1'b0;
            record_cc    <= 16'd0;
        end else if (phase_slot0) begin
            record_valid <= core_valid;
            record_cc    <= core_valid ? core_cc : record_cc + 16'd1;
        end
    end

    // WRITE HANDSHAKE
    reg        request_meta;
    reg        request_sync;
    reg        write_pending;
    reg  [2:0] write_stage;         // write address out, write data presented, write data on the pins

    // The synchronizer runs through a reset, so write_outstanding is right from the first
    // cycle after it.
    always @(posedge clk_word) begin
        request_meta <= write_request;
        request_sync <= request_meta;
    end

    wire write_busy = write_pending | write_slot | (|write_stage);

    // A reset drops a write in flight without an acknowledge, so the held request is taken
    // again after the reset and the entry is rewritten before any output resumes.
    always @(posedge clk_word) begin
        if (link_reset || !HANDSHAKE) begin
            write_pending     <= 1'b0;
            write_slot        <= 1'b0;
            write_acknowledge <= 1'b0;
            write_cc          <= 16'd0;
        end else begin
            if (request_sync && !write_acknowledge && !write_busy)
                write_pending <= 1'b1;
            else if (write_pending && phase_slot1)
                write_pending <= 1'b0;

            write_slot <= write_pending && phase_slot1;

            if (write_stage[2]) begin
                write_acknowledge <= 1'b1;
                write_cc          <= record_cc;
            end else if (!request_sync) begin
                write_acknowledge <= 1'b0;
            end
        end
    end

    // The control domain holds address and data while the request is high. A link reset
    // leaves them, because a read that bypassed the last write can still be in flight.
    initial begin
        write_slot_address = 22'd0;
        write_slot_data    = 18'd0;
    end

    always @(posedge clk_word)
        if (!HANDSHAKE) begin
            write_slot_address <= 22'd0;
            write_slot_data    <= 18'd0;
        end else if (request_sync && !write_acknowledge && !write_busy) begin
            write_slot_address <= write_address;
            write_slot_data    <= write_data;
        end

    assign write_outstanding = HANDSHAKE && request_sync && !write_acknowledge;

    wire        slot_write         = HANDSHAKE ? write_slot         : follow_write_slot;
    wire [21:0] slot_write_address = HANDSHAKE ? write_slot_address : follow_write_address;
    wire [17:0] slot_write_data    = HANDSHAKE ? write_slot_data    : follow_write_data;

    always @(posedge clk_word) begin
        if (link_reset)
            write_stage <= 3'd0;
        else
            write_stage <= {write_stage[1:0], slot_write};
    end

    // REQUEST TO THE PADS
    // A read slot whose record is not valid leaves the SRAM deselected, because the core
    // loads the rank addresses only in its passes and they are unknown until the first one.
    // The slot-0 capture reaches the pad registers through one LUT in half a word cycle. The
    // slot-1 address is taken again on the rising edge that ends phase 2, so it has a whole
    // cycle to the far address pins. A write never takes phase 2, so the slot-0 request is
    // chosen last, under slot0_cycle.
    reg [21:0] slot1_address_held;

    always @(posedge clk_word)
        if (phase_slot0)
            slot1_address_held <= next_address;

    wire        other_read    = SECOND_READ && phase_slot1 && record_valid;
    wire        read_present  = (slot0_cycle && core_valid) || other_read;
    wire [21:0] other_address = slot_write ? slot_write_address : slot1_address_held;

    wire [21:0] pad_address = slot0_cycle ? core_address : other_address;
    wire        pad_ce_n    = !((slot0_cycle && core_valid) || (other_read || slot_write));
    wire        pad_we_n    = !slot_write;

    // BYPASS
    // The two reads that follow a write reach the SRAM before its data phase, so their data
    // is taken from the write itself. Later reads see the written entry in the array. The
    // address is compared a cycle after the request, which the held write address allows.
    reg        hit_candidate;
    reg [21:0] hit_address;

    always @(posedge clk_word) begin
        hit_candidate <= !link_reset && read_present && (write_stage[0] || write_stage[1]);
        hit_address   <= pad_address;
    end

    wire read_hit = hit_candidate && (hit_address == slot_write_address);

    // READ PIPELINE
    // Presented, out of the pad register, sampled by the SRAM, captured by the input register.
    // A link reset stops new reads at the pads but lets the reads already issued run out,
    // because the sorter frame in flight when the reset starts still needs their ranks.
    reg [2:0] pipe_valid = 3'd0;
    reg [2:0] pipe_hit   = 3'd0;
    reg [2:0] pipe_slot1 = 3'd0;

    initial begin
        rank_valid_slot0 = 1'b0;
        rank_valid_slot1 = 1'b0;
    end

    always @(posedge clk_word) begin
        pipe_valid <= {pipe_valid[1:0], read_present && !link_reset};
        pipe_hit   <= {pipe_hit[1], read_hit, 1'b0};
        pipe_slot1 <= {pipe_slot1[1:0], phase_slot1};
        rank_valid_slot0 <= pipe_valid[2] && !pipe_slot1[2];
        rank_valid_slot1 <= pipe_valid[2] && pipe_slot1[2];
    end

    assign rank_next_slot0 = pipe_valid[2] && !pipe_slot1[2];
    assign rank_next_slot1 = pipe_valid[2] && pipe_slot1[2];

    // The bypassed entry is still held in the write slot registers, because a new request is
    // taken only after the acknowledge has gone round the control domain, which is longer
    // than this pipeline. It is copied beside the rank output, so the write slot registers
    // drive only the pads and the copy.
    reg        bypass_selected = 1'b0;
    reg [17:0] bypass_data     = 18'd0;

    always @(posedge clk_word) begin
        bypass_selected <= pipe_hit[2];
        bypass_data     <= slot_write_data;
    end

    wire [17:0] read_data;
    assign rank_data = bypass_selected ? bypass_data : read_data;

    // PADS
    sram_pads pads (
        .clk_word      (clk_word),
        .reset         (link_reset),
        .addr          (pad_address),
        .adv_ld_n      (1'b0),
        .we_n          (pad_we_n),
        .ce_n          (pad_ce_n),
        .oe_n          (1'b0),
        .cke_n         (1'b0),
        .bw_n          (2'b00),
        .write_data    (slot_write_data),
        .write_drive   (write_stage[1]),
        .read_data     (read_data),
        .sram_clk      (sram_clk),
        .sram_addr     (sram_addr),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_we_n     (sram_we_n),
        .sram_ce_n     (sram_ce_n),
        .sram_oe_n     (sram_oe_n),
        .sram_cke_n    (sram_cke_n),
        .sram_bw_n     (sram_bw_n),
        .sram_dq       (sram_dq)
    );

endmodule
