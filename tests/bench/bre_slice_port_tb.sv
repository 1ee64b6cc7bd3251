// Port-level bench of one slice against the reference model's partial sums.
module bre_slice_port_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int SNAPSHOTS = 8;
    localparam int PARTIALS = 64 * SNAPSHOTS;
    localparam int ZOOM_DELAY = 8;           // search and repeaters, cycles after beam 31
    localparam int WATCHDOG = 20000;

    // CLOCK
    real period_ns = 0.943;
    bit clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // DUT
    logic         rst_n = 1'b0;
    logic [1:0]   slice_id = 2'd0;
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
        .slice_id     (slice_id),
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

    // CASE
    logic [19:0]  setup [SNAPSHOTS];
    logic [511:0] beats [4 * SNAPSHOTS];
    logic [55:0]  expected [PARTIALS];
    int           seed = 1;
    int           slice_index = 0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("slice=%d", slice_index));
        void'($urandom(seed));
        slice_id = 2'(slice_index);
        $readmemh("tests/cases/slice_setup.hex", setup);
        $readmemh("tests/cases/slice_beats.hex", beats);
        case (slice_index)
            0: $readmemh("tests/cases/slice0_partials.hex", expected);
            1: $readmemh("tests/cases/slice1_partials.hex", expected);
            2: $readmemh("tests/cases/slice2_partials.hex", expected);
            default: $readmemh("tests/cases/slice3_partials.hex", expected);
        endcase
    end

    // STATE SHARED BY THE PROCESSES
    longint cycle = 0;
    int     written = 0;                     // snapshots whose beats have all been sent
    int     received = 0;
    bit     begun [SNAPSHOTS];               // first coarse partial seen
    int     zoom_due = -1;
    int     zoom_snapshot = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // CHECK
    always @(posedge clk) begin
        if (rst_n && part_valid) begin
            if (received >= PARTIALS) begin
                $display("BENCH FAIL partial beyond the %0d expected", PARTIALS);
                $finish;
            end
            if ({part_zoom, part_beam, part_re, part_im} !== expected[received]) begin
                $display("BENCH FAIL snapshot %0d partial %0d: %h, expected %h", received / 64, received % 64,
                         {part_zoom, part_beam, part_re, part_im}, expected[received]);
                $finish;
            end
            if (received % 64 == 0)
                begun[received / 64] = 1'b1;
            if (received % 64 == 31) begin
                zoom_due = int'(cycle) + ZOOM_DELAY;
                zoom_snapshot = received / 64;
            end
            received++;
            if (received == PARTIALS) begin
                $display("slice %0d: %0d partials match the model", slice_index, PARTIALS);
                $display("BENCH PASS");
                $finish;
            end
        end
        if (cycle > WATCHDOG) begin
            $display("BENCH FAIL watchdog, %0d of %0d partials", received, PARTIALS);
            $finish;
        end
    end

    // INPUTS
    // Inputs change at falling edges, and idle inputs carry random values
    // that the slice must ignore.
    always @(negedge clk) begin
        if (!wr_valid) begin
            wr_slice = 2'($urandom);
            wr_slot = 8'($urandom);
            wr_data = {16{$urandom}};
        end
        if (!cmd_valid)
            cmd_slot = 8'($urandom);
        if (int'(cycle) == zoom_due) begin
            zoom_valid = 1'b1;
            {zoom_peak0_h, zoom_peak0_v, zoom_peak1_h, zoom_peak1_v} = setup[zoom_snapshot][9:0];
        end else begin
            zoom_valid = 1'b0;
            {zoom_peak0_h, zoom_peak0_v, zoom_peak1_h, zoom_peak1_v} = 10'($urandom);
        end
    end

    // Beats of each snapshot, one slice per cycle, with random gaps.
    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        for (int index = 0; index < SNAPSHOTS; index++) begin
            repeat ($urandom_range(0, index < 2 ? 2 : 300)) @(negedge clk);
            for (int beat = 0; beat < 4; beat++) begin
                @(negedge clk);
                wr_valid = 1'b1;
                wr_slice = 2'(beat);
                wr_slot = setup[index][19:12];
                wr_data = beats[4 * index + beat];
            end
            @(negedge clk);
            wr_valid = 1'b0;
            written = index + 1;
        end
    end

    // Start commands, as the top issues them: after the snapshot's beats have
    // left the holding register and once the previous snapshot has begun.
    initial begin
        @(posedge rst_n);
        for (int index = 0; index < SNAPSHOTS; index++) begin
            while (written <= index || (index > 0 && !begun[index - 1]))
                @(negedge clk);
            repeat ($urandom_range(2, 40)) @(negedge clk);
            cmd_valid = 1'b1;
            cmd_slot = setup[index][19:12];
            @(negedge clk);
            cmd_valid = 1'b0;
        end
    end

endmodule
