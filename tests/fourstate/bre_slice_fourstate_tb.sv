module bre_slice_fourstate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD_NS = 0.943;
    localparam int RESET_CYCLES = 5;        // shortest legal reset pulse
    localparam int ZOOM_DELAY = 8;          // search and repeaters, cycles after coarse beam 31
    localparam int WATCHDOG_CYCLES = 2000;
    localparam logic [1:0] SLICE = 2'd1;
    localparam logic [7:0] SLOT = 8'd3;

    // CLOCK
    bit clk = 1'b0;
    longint cycle = 0;

    initial
        forever #(PERIOD_NS / 2.0) clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT
    logic         rst_n = 1'b0;
    logic         wr_valid = 1'b0;
    logic [1:0]   wr_slice = 2'd0;
    logic [7:0]   wr_slot = 8'd0;
    logic [511:0] wr_data = '0;
    logic         cmd_valid = 1'b0;
    logic [7:0]   cmd_slot = 8'd0;
    logic         zoom_valid = 1'b0;
    logic [2:0]   zoom_peak0_h = 3'd0;
    logic [1:0]   zoom_peak0_v = 2'd0;
    logic [2:0]   zoom_peak1_h = 3'd0;
    logic [1:0]   zoom_peak1_v = 2'd0;
    logic         part_valid;
    logic         part_zoom;
    logic [4:0]   part_beam;
    logic [23:0]  part_re;
    logic [23:0]  part_im;
    logic [7:0]   scan_out;

    bre_slice dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .slice_id     (SLICE),
        .wr_valid     (wr_valid),
        .wr_slice     (wr_slice),
        .wr_slot      (wr_slot),
        .wr_data      (wr_data),
        .cmd_valid    (cmd_valid),
        .cmd_slot     (cmd_slot),
        .zoom_valid   (zoom_valid),
        .zoom_peak0_h (zoom_peak0_h),
        .zoom_peak0_v (zoom_peak0_v),
        .zoom_peak1_h (zoom_peak1_h),
        .zoom_peak1_v (zoom_peak1_v),
        .part_valid   (part_valid),
        .part_zoom    (part_zoom),
        .part_beam    (part_beam),
        .part_re      (part_re),
        .part_im      (part_im)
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
            $display("FOURSTATE FAIL bre_slice: %s, then %s at %0.3f ns", first_unknown, reason, $realtime);
        else
            $display("FOURSTATE FAIL bre_slice: %s at %0.3f ns (cycle %0d)", reason, $realtime, cycle);
        $fatal(1, "four-state check failed");
    endtask

    always @(negedge clk)
        if (checking) begin
            known(0, "part_valid", part_valid);
            known(1, "part_zoom", part_zoom);
            known(2, "part_beam", part_beam);
            known(3, "scan_out", scan_out);
            if (part_valid) begin
                known(4, "part_re", part_re);
                known(5, "part_im", part_im);
            end
        end

    // PARTIAL COUNT
    int coarse_seen = 0;
    int zoom_seen = 0;
    longint zoom_due = -1;

    always @(posedge clk)
        if (checking && part_valid === 1'b1) begin
            if (part_zoom)
                zoom_seen++;
            else
                coarse_seen++;
            if (!part_zoom && part_beam == 5'd31)
                zoom_due = cycle + ZOOM_DELAY;
        end

    // SEQUENCE
    initial begin
        repeat (RESET_CYCLES)
            @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;
        release_cycle = cycle;

        // one beat into the slot
        repeat (2)
            @(negedge clk);
        wr_valid = 1'b1;
        wr_slice = SLICE;
        wr_slot = SLOT;
        for (int i = 0; i < 16; i++)
            wr_data[32 * i +: 32] = {16'(1000 - 137 * i), 16'(311 * i - 2000)};
        @(negedge clk);
        wr_valid = 1'b0;

        // start and zoom
        repeat (4)
            @(negedge clk);
        cmd_valid = 1'b1;
        cmd_slot = SLOT;
        @(negedge clk);
        cmd_valid = 1'b0;
        while (zoom_due < 0 || cycle < zoom_due) begin
            @(negedge clk);
            if (cycle > WATCHDOG_CYCLES)
                fail($sformatf("no coarse beam 31 (%0d coarse partials)", coarse_seen));
        end
        zoom_valid = 1'b1;
        zoom_peak0_h = 3'd2;
        zoom_peak0_v = 2'd1;
        zoom_peak1_h = 3'd6;
        zoom_peak1_v = 2'd3;
        @(negedge clk);
        zoom_valid = 1'b0;

        while (zoom_seen < 32) begin
            @(negedge clk);
            if (cycle > WATCHDOG_CYCLES)
                fail($sformatf("%0d of 32 refined partials", zoom_seen));
        end
        repeat (50)
            @(negedge clk);
        if (coarse_seen != 32 || zoom_seen != 32)
            fail($sformatf("%0d coarse and %0d refined partials, 32 each expected", coarse_seen, zoom_seen));

        if (first_unknown != "") begin
            $display("FOURSTATE FAIL bre_slice: %s (%0d of the checked signals unknown)", first_unknown, unknown_signals);
            $fatal(1, "four-state check failed");
        end
        $display("FOURSTATE PASS bre_slice: control outputs known for %0d cycles after a %0d-cycle reset, through one snapshot",
                 cycle - RESET_CYCLES, RESET_CYCLES);
        $finish;
    end

endmodule
