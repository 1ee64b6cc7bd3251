`timescale 1ns/1ps

module bre_search_test;

    localparam int MAX_SNAPSHOTS = 64;
    localparam string DATA = "build/search_rtl/data";

    // CLOCK AND STIMULUS DATA
    logic clk = 1'b0;

    always #0.4715 clk = !clk;

    logic [47:0]  partials [MAX_SNAPSHOTS * 256];
    logic [23:0]  zooms [MAX_SNAPSHOTS];
    logic [127:0] records [MAX_SNAPSHOTS * 5];
    logic [31:0]  count_file [1];
    logic [7:0]   slots [MAX_SNAPSHOTS];
    int           snapshots;
    string        mode;
    int           seed;

    // DEVICE UNDER TEST
    logic              rst_n;
    logic              cmd_valid;
    logic [7:0]        cmd_slot;
    logic [3:0]        part_valid;
    logic [3:0]        part_zoom;
    logic [3:0][4:0]   part_beam;
    logic [3:0][23:0]  part_re;
    logic [3:0][23:0]  part_im;
    logic              zoom_valid;
    logic [2:0]        zoom_peak0_h;
    logic [1:0]        zoom_peak0_v;
    logic [2:0]        zoom_peak1_h;
    logic [1:0]        zoom_peak1_v;
    logic              res_valid;
    logic              res_ready;
    logic              res_last;
    logic [127:0]      res_data;
    logic              part_error;
    logic [7:0]        scan_out;

    bre_search dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out),
        .cmd_valid       (cmd_valid),
        .cmd_slot        (cmd_slot),
        .part0_valid     (part_valid[0]),
        .part0_zoom      (part_zoom[0]),
        .part0_beam      (part_beam[0]),
        .part0_re        (part_re[0]),
        .part0_im        (part_im[0]),
        .part1_valid     (part_valid[1]),
        .part1_zoom      (part_zoom[1]),
        .part1_beam      (part_beam[1]),
        .part1_re        (part_re[1]),
        .part1_im        (part_im[1]),
        .part2_valid     (part_valid[2]),
        .part2_zoom      (part_zoom[2]),
        .part2_beam      (part_beam[2]),
        .part2_re        (part_re[2]),
        .part2_im        (part_im[2]),
        .part3_valid     (part_valid[3]),
        .part3_zoom      (part_zoom[3]),
        .part3_beam      (part_beam[3]),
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
        .cfg_peak_margin (3'd5),
        .part_error      (part_error)
    );

    // FAILURE
    int errors = 0;

    task automatic fail(input string message);
        $display("FAIL %s", message);
        errors++;
        if (errors > 10) begin
            $finish;
        end
    endtask

    // PARTIAL DRIVER
    bit inject_errors;
    bit in_reset;
    int injected;

    task automatic send_idle();
        @(negedge clk);
        cmd_valid = 1'b0;
        for (int slice = 0; slice < 4; slice++) begin
            part_valid[slice] = 1'b0;
            part_zoom[slice] = 1'($urandom);
            part_beam[slice] = 5'($urandom);
            part_re[slice] = 24'($urandom);
            part_im[slice] = 24'($urandom);
        end
        if (inject_errors && $urandom_range(0, 19) == 0) begin
            part_valid[$urandom_range(1, 3)] = 1'b1;
            injected++;
        end
    endtask

    task automatic send_beam(input int snapshot, input bit zoom, input int beam);
        int base;
        base = ((snapshot * 2 + int'(zoom)) * 32 + beam) * 4;
        @(negedge clk);
        cmd_valid = 1'b0;
        for (int slice = 0; slice < 4; slice++) begin
            part_valid[slice] = 1'b1;
            part_zoom[slice] = zoom;
            part_beam[slice] = 5'(beam);
            {part_re[slice], part_im[slice]} = partials[base + slice];
        end
        if (inject_errors && $urandom_range(0, 9) == 0) begin
            if ($urandom_range(0, 1) == 0) begin
                part_beam[$urandom_range(1, 3)] = 5'(beam ^ 16);
            end else begin
                part_zoom[$urandom_range(1, 3)] = !zoom;
            end
            injected++;
        end
    endtask

    task automatic send_command(input int snapshot);
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_slot = slots[snapshot];
        part_valid = '0;
    endtask

    // One phase of 32 beams. Nominal spacing follows three lanes, three beams
    // at the start of every 16-cycle round. Dense spacing puts random gaps of
    // up to two cycles between beams, none in half of the cases.
    task automatic send_phase(input int snapshot, input bit zoom, input bit dense);
        for (int beam = 0; beam < 32; beam++) begin
            send_beam(snapshot, zoom, beam);
            if (dense) begin
                repeat ($urandom_range(0, 3) / 2 * $urandom_range(1, 2)) send_idle();
            end else if (beam % 3 == 2) begin
                repeat (13) send_idle();
            end
        end
    endtask

    // MONITORS
    int  zoom_index = 0;
    int  beat_index = 0;
    int  coarse_end_edge [$];
    int  edge_count = 0;
    int  collisions = 0;
    int  transfers = 0;
    int  error_pulses = 0;
    bit  previous_valid = 1'b0;
    bit  previous_ready = 1'b0;
    logic [127:0] previous_data;
    bit  previous_last;
    logic [1:0] expected_error = '0;
    bit  checking_rate = 1'b0;
    int  rate_last_edge;
    int  rate_beats;
    bit  rate_started = 1'b0;

    function automatic bit stream_mismatch();
        bit mismatch;
        mismatch = 1'b0;
        for (int slice = 1; slice < 4; slice++) begin
            if (part_valid[slice] != part_valid[0]) begin
                mismatch = 1'b1;
            end
            if (part_valid[0] && (part_zoom[slice] != part_zoom[0] || part_beam[slice] != part_beam[0])) begin
                mismatch = 1'b1;
            end
        end
        return mismatch;
    endfunction

    always @(posedge clk) begin
        edge_count++;

        // coarse beam 31 at the pins
        if (!in_reset && part_valid[0] && !part_zoom[0] && part_beam[0] == 5'd31) begin
            coarse_end_edge.push_back(edge_count);
        end

        // zoom starts and their latency
        if (zoom_valid && !in_reset) begin
            if (coarse_end_edge.size() == 0) begin
                fail("zoom_valid without a coarse phase");
            end else begin
                int latency;
                latency = edge_count - coarse_end_edge.pop_front();
                if (latency != 8) begin
                    fail($sformatf("zoom %0d latency %0d edges from the pins, expected 8", zoom_index, latency));
                end
            end
            if ({zoom_peak0_h, zoom_peak0_v, zoom_peak1_h, zoom_peak1_v} !== {zooms[zoom_index][23:21], zooms[zoom_index][17:16],
                                                                    zooms[zoom_index][11:9], zooms[zoom_index][5:4]}) begin
                fail($sformatf("zoom %0d: %h, expected %h", zoom_index,
                               {zoom_peak0_h, zoom_peak0_v, zoom_peak1_h, zoom_peak1_v}, zooms[zoom_index]));
            end
            zoom_index++;
        end

        // result beats
        if (previous_valid && !previous_ready && !in_reset) begin
            if (!res_valid || res_data !== previous_data || res_last !== previous_last) begin
                fail("result beat changed before it was taken");
            end
        end
        if (res_valid && res_ready && !in_reset) begin
            if (res_data !== records[beat_index]) begin
                fail($sformatf("beat %0d: %h, expected %h", beat_index, res_data, records[beat_index]));
            end
            if (res_last !== (beat_index % 5 == 4)) begin
                fail($sformatf("beat %0d: res_last %b", beat_index, res_last));
            end
            if (checking_rate && rate_beats > 0 && rate_started) begin
                if (edge_count != rate_last_edge + 1) begin
                    fail($sformatf("beat %0d came %0d cycles after the previous one", beat_index,
                                   edge_count - rate_last_edge));
                end
                rate_beats--;
            end
            rate_last_edge = edge_count;
            rate_started = checking_rate;
            beat_index++;
            transfers++;
        end
        previous_valid = res_valid;
        previous_ready = res_ready;
        previous_data = res_data;
        previous_last = res_last;

        // stream alignment error, two cycles after the pins
        if (in_reset) begin
            expected_error <= '0;
        end else begin
            if (part_error !== expected_error[1]) begin
                fail($sformatf("part_error %b, expected %b", part_error, expected_error[1]));
            end
            expected_error <= {expected_error[0], stream_mismatch()};
        end
        if (part_error) begin
            error_pulses++;
        end

        // reads held back by a power write on the same SRAM
        if (dut.u_output.read_beat != 3'd0 && dut.u_output.space && dut.u_output.bank_busy) begin
            collisions++;
        end
    end

    // RESULT READY
    // Random ready alternates between stalls and flowing stretches, so that
    // records wait into the next refined phase and their reads meet power writes.
    bit ready_random;
    bit ready_hold;
    bit stalled = 1'b0;

    always @(posedge clk) begin
        if ($urandom_range(0, 59) == 0) begin
            stalled <= !stalled;
        end
        if (ready_hold) begin
            res_ready <= 1'b0;
        end else if (ready_random) begin
            res_ready <= !stalled && $urandom_range(0, 9) < 6;
        end else begin
            res_ready <= 1'b1;
        end
    end

    // RESET
    task automatic apply_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        part_valid = '0;
        cmd_valid = 1'b0;
        in_reset = 1'b1;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        @(negedge clk);
        in_reset = 1'b0;
        coarse_end_edge.delete();
        previous_valid = 1'b0;
    endtask

    // Outputs must be idle from the second edge after rst_n falls until the
    // partition has taken rst_n high.
    int reset_edges = 0;

    always @(posedge clk) begin
        if (in_reset) begin
            reset_edges++;
            if (reset_edges > 2 && (res_valid || zoom_valid || part_error)) begin
                fail("output active during reset");
            end
        end else begin
            reset_edges = 0;
        end
    end

    // SEQUENCE
    initial begin
        bit dense;
        int reset_snapshot;
        int gap;

        if (!$value$plusargs("mode=%s", mode)) begin
            mode = "nominal";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $readmemh({DATA, "/partials.hex"}, partials);
        $readmemh({DATA, "/zoom.hex"}, zooms);
        $readmemh({DATA, "/records.hex"}, records);
        $readmemh({DATA, "/slots.hex"}, slots);
        $readmemh({DATA, "/count.hex"}, count_file);
        snapshots = int'(count_file[0]);

        dense = mode == "dense" || mode == "reset";
        inject_errors = mode == "error";
        ready_random = mode == "dense" || mode == "reset";
        ready_hold = mode == "backlog";
        reset_snapshot = mode == "reset" ? snapshots / 2 : -1;

        rst_n = 1'b0;
        cmd_valid = 1'b0;
        cmd_slot = '0;
        part_valid = '0;
        part_zoom = '0;
        part_beam = '0;
        part_re = '0;
        part_im = '0;
        in_reset = 1'b1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        in_reset = 1'b0;

        send_command(0);
        repeat (20) send_idle();

        for (int snapshot = 0; snapshot < snapshots; snapshot++) begin
            if (snapshot == reset_snapshot - 2) begin
                ready_hold = 1'b1;
            end
            if (mode == "backlog" && snapshot == snapshots / 2) begin
                checking_rate = 1'b1;
                rate_beats = 5 * snapshot - 1;
                ready_hold = 1'b0;
            end
            if (mode == "dense" && snapshot % 8 == 0) begin
                ready_hold = 1'b1;
                ready_random = 1'b1;
            end
            send_phase(snapshot, 1'b0, dense);

            // turnaround, with the next command somewhere inside it
            repeat (7) send_idle();
            if (snapshot + 1 < snapshots) begin
                send_command(snapshot + 1);
            end
            repeat (dense ? $urandom_range(0, 20) : 10) send_idle();

            if (snapshot == reset_snapshot) begin
                for (int beam = 0; beam < 16; beam++) begin
                    send_beam(snapshot, 1'b1, beam);
                end
                apply_reset(3);
                ready_hold = 1'b0;
                beat_index = 5 * (snapshot + 1);
                zoom_index = snapshot + 1;
                send_command(snapshot + 1);
                repeat (20) send_idle();
                continue;
            end

            if (mode == "dense" && snapshot % 8 == 7) begin
                fork
                    begin
                        repeat ($urandom_range(0, 16)) @(negedge clk);
                        ready_hold = 1'b0;
                        ready_random = 1'b0;
                    end
                join_none
            end
            send_phase(snapshot, 1'b1, dense);
            gap = dense ? $urandom_range(8, 20) : 15;
            repeat (gap) send_idle();
        end

        // drain
        ready_hold = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 4000 && beat_index < 5 * snapshots; wait_cycles++) begin
            send_idle();
        end
        repeat (20) send_idle();

        if (beat_index != 5 * snapshots) begin
            fail($sformatf("%0d result beats of %0d", beat_index, 5 * snapshots));
        end
        if (zoom_index != snapshots) begin
            fail($sformatf("%0d zoom commands of %0d", zoom_index, snapshots));
        end
        if (res_valid) begin
            fail("result beat left over");
        end
        if (inject_errors && (injected == 0 || error_pulses == 0)) begin
            fail("no stream error was injected");
        end
        if (!inject_errors && error_pulses != 0) begin
            fail("part_error without a misaligned stream");
        end
        if (mode == "dense" && collisions == 0) begin
            fail("no read met a power write");
        end
        if (mode == "backlog" && rate_beats != 0) begin
            fail("backlog was not sent at one beat per cycle");
        end
        $display("mode %s seed %0d: %0d snapshots, %0d beats, %0d errors injected, %0d part_error pulses, %0d held reads",
                 mode, seed, snapshots, transfers, injected, error_pulses, collisions);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL");
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #200000;
        $display("TEST FAIL watchdog");
        $finish;
    end

endmodule
