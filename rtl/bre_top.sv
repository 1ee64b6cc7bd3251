// Beam-refinement engine top: four antenna-group slices, the beam search and their buses.
module bre_top #(
    parameter int BEAT_STAGES = 1,
    parameter int PART_STAGES = 1,
    parameter int ZOOM_STAGES = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axil_rst_n,
    input  logic         snap_valid,
    output logic         snap_ready,
    input  logic         snap_last,
    input  logic [511:0] snap_data,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [11:0]  s_axil_araddr,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         axil_phase,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic         res_valid,
    input  logic         res_ready,
    output logic         res_last,
    output logic [127:0] res_data,
    output logic [7:0]   scan_out
);

    // RESETS

    logic core_sync_rst_n;
    logic axil_sync_rst_n;
    logic rst_pipe_west_q;      // west region
    logic rst_pipe_channel_q;   // channel stage of the top's own logic
    logic [3:0] partition_rst_n;    // channel stage in each slice's bank, the search's in u_bank1
    logic core_rst_n;
    logic core_in_reset;        // STATUS[0], in step with the core registers

    bre_reset_sync u_rst_sync_core (
        .clk        (clk),
        .test_mode  (test_mode),
        .pin_rst_n  (rst_n),
        .sync_rst_n (core_sync_rst_n)
    );

    bre_reset_sync u_rst_sync_axil (
        .clk        (clk),
        .test_mode  (test_mode),
        .pin_rst_n  (axil_rst_n),
        .sync_rst_n (axil_sync_rst_n)
    );

    // The top's core logic and the search (which registers its rst_n pin once
    // more) take the third stage. The slices take the second, from their
    // banks, and leave reset a cycle earlier; their inputs come from bank,
    // relay and zoom registers held in reset until the third stage releases.
    always_ff @(posedge clk) begin
        rst_pipe_west_q <= core_sync_rst_n;
        rst_pipe_channel_q <= rst_pipe_west_q;
        core_rst_n <= rst_pipe_channel_q;
        core_in_reset <= !core_rst_n;
    end

    // The stream ports close as soon as the synchronized reset asserts and
    // open only once the whole reset pipeline has released, so no transfer
    // is taken that the reset would then wipe.
    logic core_ports_live;

    assign core_ports_live = core_sync_rst_n & rst_pipe_west_q & rst_pipe_channel_q & core_rst_n;

    // The result port is 800 um east of the reset logic. Its copy of the port
    // gate crosses the strip in two stages, so res_valid closes two cycles
    // after snap_ready and opens two cycles later.
    logic ports_live_middle_q;
    logic ports_live_east_q;

    always_ff @(posedge clk) begin
        ports_live_middle_q <= core_ports_live;
        ports_live_east_q <= ports_live_middle_q;
    end

    // The logic beside the search and in the east region takes the core
    // reset from copies of its last two stages placed there, because one
    // register cannot reach 800 um of strip in a cycle.
    logic core_rst_middle_n;
    logic core_rst_east_n;

    bre_top_reset_stage u_reset_middle (
        .clk         (clk),
        .reset_in_n  (rst_pipe_west_q),
        .reset_out_n (core_rst_middle_n)
    );

    bre_top_reset_stage u_reset_east (
        .clk         (clk),
        .reset_in_n  (rst_pipe_west_q),
        .reset_out_n (core_rst_east_n)
    );

    // CLOCK DIVIDER

    logic axil_clk;

    bre_clock_div2 u_clock_div (
        .clk        (clk),
        .test_mode  (test_mode),
        .core_rst_n (core_sync_rst_n),
        .axil_rst_n (axil_sync_rst_n),
        .axil_clk   (axil_clk),
        .axil_phase (axil_phase)
    );

    // SNAPSHOT INPUT

    logic         enable_next;
    logic         slot_free;
    logic         beat_valid;
    logic [1:0]   beat_slice;
    logic [7:0]   beat_slot;
    logic [511:0] beat_data;
    logic         snapshot_done;
    logic [31:0]  snapshots;
    logic [31:0]  discards;

    bre_top_snap_in u_snap_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .ports_live    (core_ports_live),
        .snap_valid    (snap_valid),
        .snap_ready    (snap_ready),
        .snap_last     (snap_last),
        .snap_data     (snap_data),
        .enable_next   (enable_next),
        .slot_free     (slot_free),
        .beat_valid    (beat_valid),
        .beat_slice    (beat_slice),
        .beat_slot     (beat_slot),
        .beat_data     (beat_data),
        .snapshot_done (snapshot_done),
        .snapshots     (snapshots),
        .discards      (discards)
    );

    // SEQUENCER

    logic       record_sent;        // east, at the result port
    logic       record_sent_middle;
    logic       record_sent_west;   // two cycles later, beside the sequencer
    logic       start_valid;
    logic [7:0] start_slot;
    logic [8:0] records_held;

    bre_top_sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .snapshot_done (snapshot_done),
        .first_partial (slot_free),
        .record_sent   (record_sent_west),
        .start_valid   (start_valid),
        .start_slot    (start_slot),
        .records_held  (records_held)
    );

    // BEAT RELAYS

    // Run route_r3 needed a second stage on the beat bus: the 740 um from the
    // west region to bank 3 missed setup by 162 ps before any repair. One
    // relay sits in the west region for banks 0 and 1, the other in the
    // channel between slice 1 and the search for banks 2 and 3. Starts take
    // the same relays, so every slice still sees its beats and its start
    // command at the same depth.
    logic         relay_wr_valid  [2];
    logic [1:0]   relay_wr_slice  [2];
    logic [7:0]   relay_wr_slot   [2];
    logic [511:0] relay_wr_data   [2];
    logic         relay_cmd_valid [2];
    logic [7:0]   relay_cmd_slot  [2];

    generate
        if (BEAT_STAGES == 1) begin : g_beat_relay
            bre_top_beat_relay #(
                .PAIR (1'b0)
            ) u_beat_relay01 (
                .clk          (clk),
                .rst_n        (core_rst_n),
                .in_wr_valid  (beat_valid),
                .in_wr_slice  (beat_slice),
                .in_wr_slot   (beat_slot),
                .in_wr_data   (beat_data),
                .in_cmd_valid (start_valid),
                .in_cmd_slot  (start_slot),
                .wr_valid     (relay_wr_valid[0]),
                .wr_slice     (relay_wr_slice[0]),
                .wr_slot      (relay_wr_slot[0]),
                .wr_data      (relay_wr_data[0]),
                .cmd_valid    (relay_cmd_valid[0]),
                .cmd_slot     (relay_cmd_slot[0])
            );

            bre_top_beat_relay #(
                .PAIR (1'b1)
            ) u_beat_relay23 (
                .clk          (clk),
                .rst_n        (core_rst_middle_n),
                .in_wr_valid  (beat_valid),
                .in_wr_slice  (beat_slice),
                .in_wr_slot   (beat_slot),
                .in_wr_data   (beat_data),
                .in_cmd_valid (start_valid),
                .in_cmd_slot  (start_slot),
                .wr_valid     (relay_wr_valid[1]),
                .wr_slice     (relay_wr_slice[1]),
                .wr_slot      (relay_wr_slot[1]),
                .wr_data      (relay_wr_data[1]),
                .cmd_valid    (relay_cmd_valid[1]),
                .cmd_slot     (relay_cmd_slot[1])
            );
        end else begin : g_beat_direct
            for (genvar pair = 0; pair < 2; pair++) begin : g_pair
                assign relay_wr_valid[pair] = beat_valid;
                assign relay_wr_slice[pair] = beat_slice;
                assign relay_wr_slot[pair] = beat_slot;
                assign relay_wr_data[pair] = beat_data;
                assign relay_cmd_valid[pair] = start_valid;
                assign relay_cmd_slot[pair] = start_slot;
            end
        end
    endgenerate

    // BEAT AND COMMAND BANKS

    // Each slice takes its beats on the edge away from the search, so each
    // has a bank of its own beside those pins: the west region, the channel
    // between slices 0 and 1, the channel between slices 2 and 3, and the
    // east region. The beat bus then crosses every partition once. All banks
    // are one stage, so every slice sees a beat or a start in the same cycle.
    logic         wr_valid  [4];
    logic [1:0]   wr_slice  [4];
    logic [7:0]   wr_slot   [4];
    logic [511:0] wr_data   [4];
    logic         cmd_valid [4];
    logic [7:0]   cmd_slot  [4];

    for (genvar n = 0; n < 4; n++) begin : g_bank
        bre_top_bus_bank #(
            .SLICE (2'(n))
        ) u_bank (
            .clk          (clk),
            .reset_in_n   (rst_pipe_west_q),
            .reset_out_n  (partition_rst_n[n]),
            .in_wr_valid  (relay_wr_valid[n / 2]),
            .in_wr_slice  (relay_wr_slice[n / 2]),
            .in_wr_slot   (relay_wr_slot[n / 2]),
            .in_wr_data   (relay_wr_data[n / 2]),
            .in_cmd_valid (relay_cmd_valid[n / 2]),
            .in_cmd_slot  (relay_cmd_slot[n / 2]),
            .wr_valid     (wr_valid[n]),
            .wr_slice     (wr_slice[n]),
            .wr_slot      (wr_slot[n]),
            .wr_data      (wr_data[n]),
            .cmd_valid    (cmd_valid[n]),
            .cmd_slot     (cmd_slot[n])
        );
    end

    // SCAN CHAINS

    // The chains run from scan_in through the five partitions in strip order
    // to scan_out. Each partition's scan_in passes a gate that scan_en opens,
    // so the partitions' inputs stay at 0 in function while scan insertion
    // puts the top's own flops ahead of each gate.
    logic [7:0] chain_out [5];     // u_slice0, u_slice1, u_search, u_slice2, u_slice3
    logic [7:0] chain_in  [5];
    logic [7:0] chain_feed [5];

    assign chain_feed[0] = scan_in;
    for (genvar p = 1; p < 5; p++) begin : g_chain_feed
        assign chain_feed[p] = chain_out[p - 1];
    end

    for (genvar p = 0; p < 5; p++) begin : g_scan
        for (genvar j = 0; j < 8; j++) begin : g_bit
            bre_scan_gate u_gate (
                .scan_en   (scan_en),
                .chain_in  (chain_feed[p][j]),
                .chain_out (chain_in[p][j])
            );
        end
    end

    assign scan_out = chain_out[4];

    // PARTIAL SUM BUSES

    // Partial bundle: {zoom, beam[4:0], re[23:0], im[23:0]}
    logic        slice_part_valid [4];
    logic [53:0] slice_part       [4];
    logic        search_part_valid [4];
    logic [53:0] search_part       [4];

    generate
        if (PART_STAGES == 1) begin : g_part_repeater
            always_ff @(posedge clk) begin
                for (int n = 0; n < 4; n++) begin
                    if (!core_rst_middle_n) begin
                        search_part_valid[n] <= 1'b0;
                    end else begin
                        search_part_valid[n] <= slice_part_valid[n];
                    end
                    search_part[n] <= slice_part[n];
                end
            end
        end else begin : g_part_direct
            always_comb begin
                for (int n = 0; n < 4; n++) begin
                    search_part_valid[n] = slice_part_valid[n];
                    search_part[n] = slice_part[n];
                end
            end
        end
    endgenerate

    // Slot release: the first coarse partial of a snapshot on the part0 bus,
    // as it enters the search. By then every slice has read the slot.
    logic part_error;
    logic part_error_seen;

    always_ff @(posedge clk) begin
        if (!core_rst_middle_n) begin
            slot_free <= 1'b0;
            part_error_seen <= 1'b0;
        end else begin
            slot_free <= search_part_valid[0] & !search_part[0][53] & search_part[0][52:48] == 5'd0;
            part_error_seen <= part_error_seen | part_error;
        end
    end

    // ZOOM BUS

    // Zoom bundle: {peak0_h[2:0], peak0_v[1:0], peak1_h[2:0], peak1_v[1:0]}
    logic        search_zoom_valid;
    logic [9:0]  search_zoom;
    logic        zoom01_valid;
    logic [9:0]  zoom01;
    logic        zoom23_valid;
    logic [9:0]  zoom23;

    generate
        if (ZOOM_STAGES == 1) begin : g_zoom_repeater
            bre_top_zoom_bank u_zoom_bank01 (
                .clk      (clk),
                .rst_n    (core_rst_middle_n),
                .in_valid (search_zoom_valid),
                .in_start (search_zoom),
                .valid    (zoom01_valid),
                .start    (zoom01)
            );

            bre_top_zoom_bank u_zoom_bank23 (
                .clk      (clk),
                .rst_n    (core_rst_middle_n),
                .in_valid (search_zoom_valid),
                .in_start (search_zoom),
                .valid    (zoom23_valid),
                .start    (zoom23)
            );
        end else begin : g_zoom_direct
            assign zoom01_valid = search_zoom_valid;
            assign zoom01 = search_zoom;
            assign zoom23_valid = search_zoom_valid;
            assign zoom23 = search_zoom;
        end
    endgenerate

    // SLICES

    bre_slice u_slice0 (
        .clk          (clk),
        .rst_n        (partition_rst_n[0]),
        .scan_en      (scan_en),
        .scan_in      (chain_in[0]),
        .scan_out     (chain_out[0]),
        .slice_id     (2'd0),
        .wr_valid     (wr_valid[0]),
        .wr_slice     (wr_slice[0]),
        .wr_slot      (wr_slot[0]),
        .wr_data      (wr_data[0]),
        .cmd_valid    (cmd_valid[0]),
        .cmd_slot     (cmd_slot[0]),
        .zoom_valid   (zoom01_valid),
        .zoom_peak0_h (zoom01[9:7]),
        .zoom_peak0_v (zoom01[6:5]),
        .zoom_peak1_h (zoom01[4:2]),
        .zoom_peak1_v (zoom01[1:0]),
        .part_valid   (slice_part_valid[0]),
        .part_zoom    (slice_part[0][53]),
        .part_beam    (slice_part[0][52:48]),
        .part_re      (slice_part[0][47:24]),
        .part_im      (slice_part[0][23:0])
    );

    bre_slice u_slice1 (
        .clk          (clk),
        .rst_n        (partition_rst_n[1]),
        .scan_en      (scan_en),
        .scan_in      (chain_in[1]),
        .scan_out     (chain_out[1]),
        .slice_id     (2'd1),
        .wr_valid     (wr_valid[1]),
        .wr_slice     (wr_slice[1]),
        .wr_slot      (wr_slot[1]),
        .wr_data      (wr_data[1]),
        .cmd_valid    (cmd_valid[1]),
        .cmd_slot     (cmd_slot[1]),
        .zoom_valid   (zoom01_valid),
        .zoom_peak0_h (zoom01[9:7]),
        .zoom_peak0_v (zoom01[6:5]),
        .zoom_peak1_h (zoom01[4:2]),
        .zoom_peak1_v (zoom01[1:0]),
        .part_valid   (slice_part_valid[1]),
        .part_zoom    (slice_part[1][53]),
        .part_beam    (slice_part[1][52:48]),
        .part_re      (slice_part[1][47:24]),
        .part_im      (slice_part[1][23:0])
    );

    bre_slice u_slice2 (
        .clk          (clk),
        .rst_n        (partition_rst_n[2]),
        .scan_en      (scan_en),
        .scan_in      (chain_in[3]),
        .scan_out     (chain_out[3]),
        .slice_id     (2'd2),
        .wr_valid     (wr_valid[2]),
        .wr_slice     (wr_slice[2]),
        .wr_slot      (wr_slot[2]),
        .wr_data      (wr_data[2]),
        .cmd_valid    (cmd_valid[2]),
        .cmd_slot     (cmd_slot[2]),
        .zoom_valid   (zoom23_valid),
        .zoom_peak0_h (zoom23[9:7]),
        .zoom_peak0_v (zoom23[6:5]),
        .zoom_peak1_h (zoom23[4:2]),
        .zoom_peak1_v (zoom23[1:0]),
        .part_valid   (slice_part_valid[2]),
        .part_zoom    (slice_part[2][53]),
        .part_beam    (slice_part[2][52:48]),
        .part_re      (slice_part[2][47:24]),
        .part_im      (slice_part[2][23:0])
    );

    bre_slice u_slice3 (
        .clk          (clk),
        .rst_n        (partition_rst_n[3]),
        .scan_en      (scan_en),
        .scan_in      (chain_in[4]),
        .scan_out     (chain_out[4]),
        .slice_id     (2'd3),
        .wr_valid     (wr_valid[3]),
        .wr_slice     (wr_slice[3]),
        .wr_slot      (wr_slot[3]),
        .wr_data      (wr_data[3]),
        .cmd_valid    (cmd_valid[3]),
        .cmd_slot     (cmd_slot[3]),
        .zoom_valid   (zoom23_valid),
        .zoom_peak0_h (zoom23[9:7]),
        .zoom_peak0_v (zoom23[6:5]),
        .zoom_peak1_h (zoom23[4:2]),
        .zoom_peak1_v (zoom23[1:0]),
        .part_valid   (slice_part_valid[3]),
        .part_zoom    (slice_part[3][53]),
        .part_beam    (slice_part[3][52:48]),
        .part_re      (slice_part[3][47:24]),
        .part_im      (slice_part[3][23:0])
    );

    // BEAM SEARCH

    logic [2:0]   peak_margin;
    logic         search_res_valid;
    logic         search_res_ready;
    logic         search_res_last;
    logic [127:0] search_res_data;

    bre_search u_search (
        .clk             (clk),
        .rst_n           (partition_rst_n[1]),
        .scan_en         (scan_en),
        .scan_in         (chain_in[2]),
        .scan_out        (chain_out[2]),
        .cmd_valid       (cmd_valid[1]),
        .cmd_slot        (cmd_slot[1]),
        .part0_valid     (search_part_valid[0]),
        .part0_zoom      (search_part[0][53]),
        .part0_beam      (search_part[0][52:48]),
        .part0_re        (search_part[0][47:24]),
        .part0_im        (search_part[0][23:0]),
        .part1_valid     (search_part_valid[1]),
        .part1_zoom      (search_part[1][53]),
        .part1_beam      (search_part[1][52:48]),
        .part1_re        (search_part[1][47:24]),
        .part1_im        (search_part[1][23:0]),
        .part2_valid     (search_part_valid[2]),
        .part2_zoom      (search_part[2][53]),
        .part2_beam      (search_part[2][52:48]),
        .part2_re        (search_part[2][47:24]),
        .part2_im        (search_part[2][23:0]),
        .part3_valid     (search_part_valid[3]),
        .part3_zoom      (search_part[3][53]),
        .part3_beam      (search_part[3][52:48]),
        .part3_re        (search_part[3][47:24]),
        .part3_im        (search_part[3][23:0]),
        .zoom_valid      (search_zoom_valid),
        .zoom_peak0_h    (search_zoom[9:7]),
        .zoom_peak0_v    (search_zoom[6:5]),
        .zoom_peak1_h    (search_zoom[4:2]),
        .zoom_peak1_v    (search_zoom[1:0]),
        .res_valid       (search_res_valid),
        .res_ready       (search_res_ready),
        .res_last        (search_res_last),
        .res_data        (search_res_data),
        .cfg_peak_margin (peak_margin),
        .part_error      (part_error)
    );

    // RESULT OUTPUT

    logic [31:0] records;

    bre_top_result_out u_result_out (
        .clk         (clk),
        .rst_n       (core_rst_east_n),
        .ports_live  (ports_live_east_q),
        .in_valid    (search_res_valid),
        .in_ready    (search_res_ready),
        .in_last     (search_res_last),
        .in_data     (search_res_data),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_last    (res_last),
        .res_data    (res_data),
        .record_sent (record_sent)
    );

    // The transfer pulse crosses the strip in two stages to the sequencer and
    // the counter. A record's slot is then freed two cycles late, which only
    // delays a start.
    always_ff @(posedge clk) begin
        if (!core_rst_middle_n) begin
            record_sent_middle <= 1'b0;
        end else begin
            record_sent_middle <= record_sent;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            record_sent_west <= 1'b0;
            records <= 32'd0;
        end else begin
            record_sent_west <= record_sent_middle;
            if (record_sent_west) begin
                records <= records + 32'd1;
            end
        end
    end

    // AXI4-LITE REGISTERS

    bre_top_axil_regs u_axil_regs (
        .axil_clk        (axil_clk),
        .sync_rst_n      (axil_sync_rst_n),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .core_in_reset   (core_in_reset),
        .part_error_seen (part_error_seen),
        .records_held    (records_held),
        .snapshots       (snapshots),
        .discards        (discards),
        .records         (records),
        .enable_next     (enable_next),
        .peak_margin     (peak_margin)
    );

    // SCAN

    // Chains are stitched after synthesis.

endmodule
