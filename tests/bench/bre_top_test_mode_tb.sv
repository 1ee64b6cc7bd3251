module bre_top_test_mode_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int RESET_CYCLES = 5;         // shortest legal pulse on either reset pin
    localparam int CORE_OPEN_EDGES = 7;      // latest snap_ready rise after the pin, with synchronizers
    localparam int WATCHDOG_CYCLES = 5000;
    localparam int RECORD_BEATS = 5;
    localparam logic [31:0] ID_VALUE = 32'h4252_4501;

    // CLOCK
    real period_ns = 0.943;
    bit clk = 1'b0;
    longint cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT
    logic         rst_n = 1'b0;
    logic         axil_rst_n = 1'b0;
    logic         snap_valid = 1'b0;
    logic         snap_ready;
    logic         snap_last = 1'b0;
    logic [511:0] snap_data = '0;
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic         s_axil_bvalid;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [11:0]  s_axil_araddr = 12'h000;
    logic         s_axil_rvalid;
    logic         s_axil_rready = 1'b0;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         axil_phase;
    logic         res_valid;
    logic         res_last;
    logic [127:0] res_data;
    logic [7:0]   scan_out;

    bre_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .snap_valid     (snap_valid),
        .snap_ready     (snap_ready),
        .snap_last      (snap_last),
        .snap_data      (snap_data),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (12'h000),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'h0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .axil_phase     (axil_phase),
        .test_mode      (1'b1),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .res_valid      (res_valid),
        .res_ready      (1'b1),
        .res_last       (res_last),
        .res_data       (res_data),
        .scan_out       (scan_out)
    );

    // VERDICT
    task automatic fail(input string reason);
        $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
        $finish;
    endtask

    initial begin
        wait (cycle == WATCHDOG_CYCLES);
        fail("watchdog");
    end

    // CASE
    // The first snapshot of the case and its record, which after a reset
    // takes slot 0.
    logic [515:0] beats [64];
    logic [127:0] record [64];

    initial begin
        $readmemh("tests/cases/ones.snap.hex", beats);
        $readmemh("tests/cases/ones.res.hex", record);
    end

    // In test mode the divider passes clk straight through, so every clk
    // edge is an axil_clk edge.
    always @(negedge clk)
        if (cycle > 2 && axil_phase !== 1'b1)
            fail("axil_phase is not 1 in test mode");

    // RESULTS
    int result_beats = 0;

    always @(negedge clk)
        if (rst_n && res_valid === 1'b1) begin
            if (result_beats >= RECORD_BEATS)
                fail("a result beat beyond the one record");
            if (res_data !== record[result_beats] || res_last !== (result_beats == RECORD_BEATS - 1))
                fail($sformatf("result beat %0d is %h last %b, expected %h", result_beats, res_data, res_last,
                               record[result_beats]));
            result_beats++;
        end

    // REGISTER READ
    // The interconnect acts at the falling edge before every axil_clk edge.
    task automatic read_id();
        s_axil_araddr = 12'h000;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        while (s_axil_arready !== 1'b1)
            @(negedge clk);
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1)
            @(negedge clk);
        if (s_axil_rdata !== ID_VALUE || s_axil_rresp !== 2'b00)
            fail($sformatf("ID read in test mode gave %h resp %b", s_axil_rdata, s_axil_rresp));
        @(negedge clk);
        s_axil_rready = 1'b0;
    endtask

    // SEQUENCE
    initial begin
        longint start;

        $display("test mode: resets bypass their synchronizers, divider open");
        repeat (RESET_CYCLES)
            @(posedge clk);
        @(negedge clk);
        if (snap_ready !== 1'b0 || res_valid !== 1'b0 || s_axil_arready !== 1'b0)
            fail("a port is open while both resets are held");
        rst_n = 1'b1;
        axil_rst_n = 1'b1;

        // Without the two synchronizer edges the core opens no later than
        // it does in function.
        start = cycle;
        while (snap_ready !== 1'b1) begin
            @(negedge clk);
            if (cycle - start > CORE_OPEN_EDGES)
                fail($sformatf("snap_ready still 0 %0d edges after the reset pin rose", cycle - start));
        end
        read_id();

        // one snapshot and its record
        for (int beat = 0; beat < 4; beat++) begin
            snap_valid = 1'b1;
            snap_data = beats[beat][511:0];
            snap_last = beats[beat][512];
            while (snap_ready !== 1'b1)
                @(negedge clk);
            @(negedge clk);
        end
        snap_valid = 1'b0;
        snap_last = 1'b0;
        while (result_beats < RECORD_BEATS)
            @(negedge clk);
        $display("test mode: one snapshot gave the model's record");

        // The pin reaches the logic directly, so each port closes after the
        // first edge at which the pin is low.
        snap_valid = 1'b1;
        snap_data = beats[0][511:0];
        snap_last = 1'b0;
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        @(negedge clk);
        if (snap_ready !== 1'b0)
            fail("snap_ready is open after an edge with the core reset pin low");
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
            fail("an AXI4-Lite ready or valid is 1 after an edge with its reset pin low");
        snap_valid = 1'b0;
        repeat (RESET_CYCLES - 1)
            @(negedge clk);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        read_id();

        $display("test mode: both ports closed one edge after the pins fell, ID read before and after");
        $display("BENCH PASS");
        $finish;
    end

endmodule
