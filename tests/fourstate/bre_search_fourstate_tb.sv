module bre_search_fourstate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD_NS = 0.943;
    localparam int RESET_CYCLES = 5;        // shortest legal reset pulse
    localparam int LANES = 2;
    localparam int ROUND_CYCLES = 16;
    localparam int ZOOM_DELAY = 6;          // repeaters, slice input register and lane pipeline
    localparam int WATCHDOG_CYCLES = 3000;
    localparam logic [7:0] SLOT = 8'd5;

    // CLOCK
    bit clk = 1'b0;
    longint cycle = 0;

    initial
        forever #(PERIOD_NS / 2.0) clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT
    logic             rst_n = 1'b0;
    logic             cmd_valid = 1'b0;
    logic [7:0]       cmd_slot = 8'd0;
    logic             part_valid = 1'b0;   // the same on all four buses
    logic             part_zoom = 1'b0;
    logic [4:0]       part_beam = 5'd0;
    logic [3:0][23:0] part_re = '0;
    logic [3:0][23:0] part_im = '0;
    logic             res_ready = 1'b1;
    logic             zoom_valid;
    logic [2:0]       zoom_peak0_h;
    logic [1:0]       zoom_peak0_v;
    logic [2:0]       zoom_peak1_h;
    logic [1:0]       zoom_peak1_v;
    logic             res_valid;
    logic             res_last;
    logic [127:0]     res_data;
    logic             part_error;
    logic [7:0]       scan_out;

    bre_search dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out),
        .cmd_valid       (cmd_valid),
        .cmd_slot        (cmd_slot),
        .part0_valid     (part_valid),
        .part0_zoom      (part_zoom),
        .part0_beam      (part_beam),
        .part0_re        (part_re[0]),
        .part0_im        (part_im[0]),
        .part1_valid     (part_valid),
        .part1_zoom      (part_zoom),
        .part1_beam      (part_beam),
        .part1_re        (part_re[1]),
        .part1_im        (part_im[1]),
        .part2_valid     (part_valid),
        .part2_zoom      (part_zoom),
        .part2_beam      (part_beam),
        .part2_re        (part_re[2]),
        .part2_im        (part_im[2]),
        .part3_valid     (part_valid),
        .part3_zoom      (part_zoom),
        .part3_beam      (part_beam),
        .part3_re        (part_re[3]),
        .part3_im        (part_im[3]),
        .zoom_valid      (zoom_valid),
        .zoom_peak0_h    (zoom_peak0_h),
        .zoom_peak0_v    (zoom_peak0_v),
        .zoom_peak1_h    (zoom_peak1_h),
        .zoom_peak1_v    (zoom_peak1_v),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_last        (res_last),
        .res_data        (res_data),
        .cfg_peak_margin (3'd0),
        .part_error      (part_error)
    );

    // CHECKS
    bit checking = 1'b0;

    // Each signal is reported once, at its first unknown value, and the run
    // goes on so that the log shows every signal that is ever unknown.
    longint release_cycle = 0;
    string first_unknown = "";
    bit reported [16];
    int unknown_signals = 0;

    task automatic known(input int index, input string name, input logic [127:0] value);
        string where;

        if ($isunknown(value) && !reported[index]) begin
            reported[index] = 1'b1;
            unknown_signals++;
            where = $sformatf("%s unknown at %0.3f ns, %0d clk edges after the reset pin rose", name, $realtime,
                              cycle - release_cycle);
            $display("%s (%0b)", where, value);
            if (first_unknown == "")
                first_unknown = where;
        end
    endtask

    // A stall after an unknown value is most likely its result, so the
    // unknown value is named first.
    task automatic fail(input string reason);
        if (first_unknown != "")
            $display("FOURSTATE FAIL bre_search: %s, then %s at %0.3f ns", first_unknown, reason, $realtime);
        else
            $display("FOURSTATE FAIL bre_search: %s at %0.3f ns (cycle %0d)", reason, $realtime, cycle);
        $fatal(1, "four-state check failed");
    endtask

    always @(negedge clk)
        if (checking) begin
            known(0, "zoom_valid", zoom_valid);
            known(1, "res_valid", res_valid);
            known(2, "res_last", res_last);
            known(3, "part_error", part_error);
            known(4, "scan_out", scan_out);
            if (zoom_valid)
                known(5, "zoom starts", {zoom_peak0_h, zoom_peak0_v, zoom_peak1_h, zoom_peak1_v});
            if (res_valid)
                known(6, "res_data", res_data);
        end

    // RESULT COUNT
    int zoom_seen = 0;
    int beats_seen = 0;
    int records_seen = 0;

    always @(posedge clk)
        if (checking) begin
            if (zoom_valid === 1'b1)
                zoom_seen++;
            if (res_valid === 1'b1 && res_ready) begin
                beats_seen++;
                if (res_last === 1'b1)
                    records_seen++;
            end
        end

    // One phase of partials as two lanes send them: two beams at the start of
    // every round of 16 cycles, the same beam on all four buses.
    task automatic send_phase(input bit zoom);
        for (int round = 0; round < 32 / LANES; round++)
            for (int step = 0; step < ROUND_CYCLES; step++) begin
                part_valid = step < LANES;
                part_zoom = zoom;
                part_beam = 5'(LANES * round + step);
                for (int n = 0; n < 4; n++) begin
                    part_re[n] = part_valid ? 24'(40000 * (n + 1) - 9000 * (LANES * round + step)) : 24'd0;
                    part_im[n] = part_valid ? 24'(-30000 + 7000 * n + 5000 * (LANES * round + step)) : 24'd0;
                end
                @(negedge clk);
            end
        part_valid = 1'b0;
        part_zoom = 1'b0;
        part_beam = 5'd0;
    endtask

    // SEQUENCE
    initial begin
        repeat (RESET_CYCLES)
            @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;
        release_cycle = cycle;

        // The search registers its reset once, so its inputs count from the
        // second cycle after the pin rises.
        repeat (2)
            @(negedge clk);
        cmd_valid = 1'b1;
        cmd_slot = SLOT;
        @(negedge clk);
        cmd_valid = 1'b0;
        repeat (8)
            @(negedge clk);

        send_phase(1'b0);
        while (zoom_seen == 0) begin
            @(negedge clk);
            if (cycle > WATCHDOG_CYCLES)
                fail("no zoom start after the last coarse partial");
        end
        repeat (ZOOM_DELAY)
            @(negedge clk);
        send_phase(1'b1);

        while (records_seen == 0) begin
            @(negedge clk);
            if (cycle > WATCHDOG_CYCLES)
                fail($sformatf("no whole record (%0d beats)", beats_seen));
        end
        repeat (50)
            @(negedge clk);
        if (zoom_seen != 1 || beats_seen != 5 || records_seen != 1)
            fail($sformatf("%0d zoom starts, %0d beats and %0d records, expected 1, 5 and 1",
                           zoom_seen, beats_seen, records_seen));

        if (first_unknown != "") begin
            $display("FOURSTATE FAIL bre_search: %s (%0d of the checked signals unknown)", first_unknown, unknown_signals);
            $fatal(1, "four-state check failed");
        end
        $display("FOURSTATE PASS bre_search: control outputs known for %0d cycles after a %0d-cycle reset, through one record",
                 cycle - RESET_CYCLES, RESET_CYCLES);
        $finish;
    end

endmodule
