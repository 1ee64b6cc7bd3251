module bre_top_fourstate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD_NS = 0.943;
    localparam int RESET_CYCLES = 5;        // shortest legal pulse on either reset pin
    localparam int WATCHDOG_CYCLES = 4000;
    localparam logic [31:0] ID_VALUE = 32'h4252_4501;

    // CLOCK
    bit clk = 1'b0;
    longint cycle = 0;

    initial
        forever #(PERIOD_NS / 2.0) clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT
    logic         rst_n = 1'b0;
    logic         axil_rst_n = 1'b0;
    logic         snap_valid = 1'b0;
    logic         snap_ready;
    logic         snap_last = 1'b0;
    logic [511:0] snap_data = '0;
    logic         s_axil_awvalid = 1'b0;
    logic         s_axil_awready;
    logic         s_axil_wvalid = 1'b0;
    logic         s_axil_wready;
    logic         s_axil_bvalid;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [11:0]  s_axil_araddr = 12'h000;
    logic         s_axil_rvalid;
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
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (12'h000),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'h0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .axil_phase     (axil_phase),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .res_valid      (res_valid),
        .res_ready      (1'b1),
        .res_last       (res_last),
        .res_data       (res_data),
        .scan_out       (scan_out)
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
            $display("FOURSTATE FAIL bre_top: %s, then %s at %0.3f ns", first_unknown, reason, $realtime);
        else
            $display("FOURSTATE FAIL bre_top: %s at %0.3f ns (cycle %0d)", reason, $realtime, cycle);
        $fatal(1, "four-state check failed");
    endtask

    always @(negedge clk)
        if (checking) begin
            known(0, "snap_ready", snap_ready);
            known(1, "s_axil_awready", s_axil_awready);
            known(2, "s_axil_wready", s_axil_wready);
            known(3, "s_axil_bvalid", s_axil_bvalid);
            known(4, "s_axil_arready", s_axil_arready);
            known(5, "s_axil_rvalid", s_axil_rvalid);
            known(6, "axil_phase", axil_phase);
            known(7, "res_valid", res_valid);
            known(8, "res_last", res_last);
            known(9, "scan_out", scan_out);
            if (s_axil_bvalid)
                known(10, "s_axil_bresp", s_axil_bresp);
            if (s_axil_rvalid)
                known(11, "s_axil_rdata and s_axil_rresp", {s_axil_rdata, s_axil_rresp});
            if (res_valid)
                known(12, "res_data", res_data);
        end

    // TRANSFER COUNT
    // Outputs are steady at the falling edge, so a beat seen valid there is
    // taken at the next rising edge with res_ready held at 1.
    int id_reads = 0;
    int result_beats = 0;
    int records_seen = 0;

    always @(negedge clk)
        if (checking && res_valid === 1'b1) begin
            result_beats++;
            if (res_last === 1'b1)
                records_seen++;
        end

    // The interconnect works at falling edges in cycles that end on an
    // axil_clk edge, so a request there is taken at the coming edge.
    initial begin
        @(posedge checking);
        repeat (20)
            @(negedge clk);
        while (axil_phase !== 1'b1)
            @(negedge clk);
        s_axil_arvalid = 1'b1;
        while (axil_phase !== 1'b1 || s_axil_arready !== 1'b1)
            @(negedge clk);
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        while (axil_phase !== 1'b1 || s_axil_rvalid !== 1'b1)
            @(negedge clk);
        if (s_axil_rdata !== ID_VALUE)
            fail($sformatf("ID reads %h", s_axil_rdata));
        id_reads++;
    end

    // SEQUENCE
    initial begin
        repeat (RESET_CYCLES)
            @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        checking = 1'b1;
        release_cycle = cycle;

        // one snapshot of four beats
        for (int beat = 0; beat < 4; beat++) begin
            snap_valid = 1'b1;
            snap_last = beat == 3;
            for (int i = 0; i < 16; i++)
                snap_data[32 * i +: 32] = {16'(900 * beat - 53 * i), 16'(1200 - 71 * i * beat)};
            while (snap_ready !== 1'b1) begin
                @(negedge clk);
                if (cycle > WATCHDOG_CYCLES)
                    fail($sformatf("%0d of 4 snapshot beats taken", beat));
            end
            @(negedge clk);
        end
        snap_valid = 1'b0;
        snap_last = 1'b0;
        snap_data = '0;

        while (records_seen == 0 || id_reads == 0) begin
            @(negedge clk);
            if (cycle > WATCHDOG_CYCLES)
                fail($sformatf("%0d records and %0d ID reads", records_seen, id_reads));
        end
        repeat (50)
            @(negedge clk);
        if (result_beats != 5 || records_seen != 1)
            fail($sformatf("%0d result beats and %0d records, expected 5 and 1", result_beats, records_seen));

        if (first_unknown != "") begin
            $display("FOURSTATE FAIL bre_top: %s (%0d of the checked signals unknown)", first_unknown, unknown_signals);
            $fatal(1, "four-state check failed");
        end
        $display("FOURSTATE PASS bre_top: control outputs known for %0d cycles after a %0d-cycle reset of both pins, through one snapshot and one register read",
                 cycle - RESET_CYCLES, RESET_CYCLES);
        $finish;
    end

endmodule
