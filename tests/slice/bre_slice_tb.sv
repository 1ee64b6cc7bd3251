`timescale 1ns / 1ps

module bre_slice_tb;

    parameter int LANES = 3;

    localparam int SNAPSHOTS = 6;
    localparam int PARTIALS  = 64 * SNAPSHOTS;
    localparam int ROUNDS    = (32 + LANES - 1) / LANES;
    localparam int PRODUCTS  = 16 * ROUNDS;
    localparam int LAST_ROUND_BEAMS = 32 - LANES * (ROUNDS - 1);

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [1:0]   slice_id;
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

    bre_slice #(
        .LANES (LANES)
    ) dut (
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

    always #0.4715 clk = ~clk;

    // VECTORS
    logic [511:0] beats [4 * SNAPSHOTS];
    logic [31:0]  setups [SNAPSHOTS];
    logic [55:0]  expected [PARTIALS];

    // BEAT BUS
    // Each entry is one bus cycle: {valid, slice, slot, data}.
    logic [522:0] bus_queue [$];

    task automatic queue_snapshot(input int index);
        for (int beat = 0; beat < 4; beat++) begin
            bus_queue.push_back({1'b1, 2'(beat), setups[index][31:24], beats[4 * index + beat]});
        end
    endtask

    task automatic queue_idle(input int cycles);
        for (int n = 0; n < cycles; n++) begin
            bus_queue.push_back('0);
        end
    endtask

    // STATE
    int   cycle = 0;
    int   errors = 0;
    int   received = 0;
    int   zoom_sent = 0;
    int   zoom_due = -1;
    int   coarse_done = 0;
    int   commands = 0;
    int   zoom_delay = 10;
    int   start_collisions = 0;
    int   refill_collisions = 0;
    bit   refill_stream_sent = 0;
    bit   late_command_sent = 0;
    int   idle_gap_start = -1;
    int   coarse_first_cycle [SNAPSHOTS];
    int   coarse_last_cycle [SNAPSHOTS];
    int   zoom_first_cycle [SNAPSHOTS];
    int   command_cycle [SNAPSHOTS];
    int   turnaround_seen [SNAPSHOTS];
    logic [55:0] got;

    task automatic send_command(input int index);
        cmd_valid = 1'b1;
        cmd_slot = setups[index][31:24];
        command_cycle[index] = cycle;
        commands++;
    endtask

    function automatic bit in_last_zoom_round(input int port);
        return dut.u_control.issue_valid && dut.u_control.issue_zoom
            && dut.u_control.issue_base >= 5'(32 - LANES) && dut.u_control.issue_port == 4'(port);
    endfunction

    // Inputs change and outputs are sampled on the falling edge.
    always @(negedge clk) begin
        cycle++;
        cmd_valid = 1'b0;
        zoom_valid = 1'b0;

        if (rst_n) begin
            // SRAM conflicts
            for (int m = 0; m < 4; m++) begin
                if (dut.u_control.read[m] && dut.u_control.start_read
                    && (m == 0 ? dut.g_quarter[0].u_quarter.write_pending
                      : m == 1 ? dut.g_quarter[1].u_quarter.write_pending
                      : m == 2 ? dut.g_quarter[2].u_quarter.write_pending
                      : dut.g_quarter[3].u_quarter.write_pending)) begin
                    start_collisions++;
                end
            end
            if (dut.u_control.read != 4'b1111) begin
                if ((dut.u_control.read[0] && dut.g_quarter[0].u_quarter.write_pending)
                    || (dut.u_control.read[1] && dut.g_quarter[1].u_quarter.write_pending)
                    || (dut.u_control.read[2] && dut.g_quarter[2].u_quarter.write_pending)
                    || (dut.u_control.read[3] && dut.g_quarter[3].u_quarter.write_pending)) begin
                    refill_collisions++;
                end
            end

            // partial sums
            if (part_valid) begin
                got = {2'b00, part_zoom, part_beam, part_re, part_im};
                if (received >= PARTIALS) begin
                    $display("FAIL: unexpected partial %h in cycle %0d", got, cycle);
                    errors++;
                end else begin
                    if (got !== expected[received]) begin
                        $display("FAIL: partial %0d of snapshot %0d is %h, expected %h",
                                 received % 64, received / 64, got, expected[received]);
                        errors++;
                    end
                    if (!part_zoom && part_beam == 5'd0) begin
                        coarse_first_cycle[received / 64] = cycle;
                    end
                    if (!part_zoom && part_beam == 5'd31) begin
                        coarse_last_cycle[received / 64] = cycle;
                        zoom_due = cycle + zoom_delay;
                        coarse_done++;
                    end
                    if (part_zoom && part_beam == 5'd0) begin
                        zoom_first_cycle[received / 64] = cycle;
                    end
                    if (part_zoom && part_beam == 5'd31 && received / 64 == 1) begin
                        idle_gap_start = cycle;
                    end
                end
                received++;
            end
            if (dut.turnaround_open && dut.product_valid && dut.product_zoom
                && dut.product_first && dut.product_base == 5'd0) begin
                turnaround_seen[coarse_done - 1] = int'(dut.turnaround_cycles);
            end

            // zoom starts from the search
            if (cycle == zoom_due) begin
                zoom_valid = 1'b1;
                {zoom_peak0_h, zoom_peak0_v, zoom_peak1_h, zoom_peak1_v} = {setups[zoom_sent][23:21], setups[zoom_sent][17:16],
                                                              setups[zoom_sent][11:9], setups[zoom_sent][5:4]};
                zoom_sent++;
            end

            // start commands
            // Snapshots 0 and 1 stream in, and the first start lands on the write of
            // this slice's beat of snapshot 1.
            if (cycle == 10) begin
                queue_snapshot(0);
                queue_snapshot(1);
            end
            if (commands == 0 && cycle == 13 + int'(slice_id)) begin
                send_command(0);
            end
            if (commands == 1 && coarse_first_cycle[0] == cycle) begin
                send_command(1);
            end
            if (!refill_stream_sent && zoom_sent == 1 && in_last_zoom_round(0)) begin
                queue_idle(3 - int'(slice_id));
                for (int index = 2; index < SNAPSHOTS; index++) begin
                    queue_snapshot(index);
                end
                refill_stream_sent = 1;
            end
            if (commands == 2 && idle_gap_start > 0 && cycle == idle_gap_start + 40) begin
                send_command(2);
            end
            if (commands == 3 && zoom_sent == 3 && in_last_zoom_round(6)) begin
                send_command(3);
            end
            if (commands == 4 && coarse_first_cycle[3] == cycle) begin
                send_command(4);
            end
            if (commands == 5 && coarse_first_cycle[4] == cycle) begin
                send_command(5);
            end
        end

        // snapshot stream
        if (bus_queue.size() > 0) begin
            {wr_valid, wr_slice, wr_slot, wr_data} = bus_queue.pop_front();
        end else begin
            wr_valid = 1'b0;
        end
    end

    // SEQUENCE
    int turnaround;
    int period;
    int expected_period;

    initial begin
        string directory;
        int    number;

        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/slice_rtl/vectors1";
        end
        if (!$value$plusargs("slice=%d", number)) begin
            number = 1;
        end
        void'($value$plusargs("zoom_delay=%d", zoom_delay));
        slice_id = 2'(number);
        $readmemh({directory, "/beats.hex"}, beats);
        $readmemh({directory, "/setup.hex"}, setups);
        $readmemh({directory, "/expected.hex"}, expected);
        for (int index = 0; index < SNAPSHOTS; index++) begin
            coarse_first_cycle[index] = -1;
            turnaround_seen[index] = -1;
        end

        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        fork
            begin
                wait (received == PARTIALS);
                repeat (20) @(negedge clk);
            end
            begin
                repeat (20000) @(negedge clk);
                $display("FAIL: watchdog, %0d of %0d partials", received, PARTIALS);
                errors++;
            end
        join_any

        $display("lanes %0d, slice %0d, zoom delay %0d", LANES, number, zoom_delay);
        $display("start collisions %0d, refill collisions %0d", start_collisions, refill_collisions);
        if (start_collisions == 0 || refill_collisions < 4) begin
            $display("FAIL: the start read and the refill reads did not meet beat writes");
            errors++;
        end
        for (int index = 0; index < SNAPSHOTS; index++) begin
            turnaround = zoom_first_cycle[index] - coarse_last_cycle[index] - 17;
            $display("snapshot %0d: turnaround %0d (assertion counter %0d), start to first partial %0d",
                     index, turnaround, turnaround_seen[index], coarse_first_cycle[index] - command_cycle[index]);
            if (turnaround != turnaround_seen[index] || turnaround != zoom_delay + 5) begin
                $display("FAIL: turnaround");
                errors++;
            end
        end
        expected_period = 2 * PRODUCTS + LAST_ROUND_BEAMS + zoom_delay + 5;
        for (int index = 0; index < SNAPSHOTS - 1; index++) begin
            if (index == 1 || index == 2) begin
                continue;
            end
            period = coarse_first_cycle[index + 1] - coarse_first_cycle[index];
            $display("snapshots %0d to %0d back to back: period %0d, 2N + E + T = %0d",
                     index, index + 1, period, expected_period);
            if (period != expected_period) begin
                $display("FAIL: period");
                errors++;
            end
        end
        if (errors == 0) begin
            $display("SLICE TEST PASS");
        end else begin
            $display("SLICE TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
