module bre_search (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic         cmd_valid,
    input  logic [7:0]   cmd_slot,
    input  logic         part0_valid,
    input  logic         part0_zoom,
    input  logic [4:0]   part0_beam,
    input  logic [23:0]  part0_re,
    input  logic [23:0]  part0_im,
    input  logic         part1_valid,
    input  logic         part1_zoom,
    input  logic [4:0]   part1_beam,
    input  logic [23:0]  part1_re,
    input  logic [23:0]  part1_im,
    input  logic         part2_valid,
    input  logic         part2_zoom,
    input  logic [4:0]   part2_beam,
    input  logic [23:0]  part2_re,
    input  logic [23:0]  part2_im,
    input  logic         part3_valid,
    input  logic         part3_zoom,
    input  logic [4:0]   part3_beam,
    input  logic [23:0]  part3_re,
    input  logic [23:0]  part3_im,
    output logic         zoom_valid,
    output logic [2:0]   zoom_peak0_h,
    output logic [1:0]   zoom_peak0_v,
    output logic [2:0]   zoom_peak1_h,
    output logic [1:0]   zoom_peak1_v,
    output logic         res_valid,
    input  logic         res_ready,
    output logic         res_last,
    output logic [127:0] res_data,
    input  logic [2:0]   cfg_peak_margin,
    output logic         part_error
);

    localparam int ZOOM_DELAY = 6;

    logic         rst_q;
    logic         cmd_q;
    logic [7:0]   cmd_slot_q;
    logic [6:0]   part_q   [4];
    logic [23:0]  part_re_q [4];
    logic [7:0]   slots [$];
    logic [127:0] beats [$];
    logic [23:0]  coarse [4];
    logic [7:0]   current_slot;
    int           zoom_wait;
    int           held;
    int           out_index;

    assign scan_out = 8'd0;

    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        // the reset pipeline holds random values for its first few cycles
        if (!rst_q && $time > 8) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        rst_q <= rst_n;
        cmd_q <= cmd_valid;
        cmd_slot_q <= cmd_slot;
        part_q[0] <= {part0_valid, part0_zoom, part0_beam};
        part_q[1] <= {part1_valid, part1_zoom, part1_beam};
        part_q[2] <= {part2_valid, part2_zoom, part2_beam};
        part_q[3] <= {part3_valid, part3_zoom, part3_beam};
        part_re_q[0] <= part0_re;
        part_re_q[1] <= part1_re;
        part_re_q[2] <= part2_re;
        part_re_q[3] <= part3_re;
        if (!rst_q || !reset_seen) begin
            slots.delete();
            beats.delete();
            zoom_wait <= 0;
            zoom_valid <= 1'b0;
            res_valid <= 1'b0;
            part_error <= 1'b0;
            held <= 0;
            out_index <= 0;
            cmd_q <= 1'b0;
            for (int n = 0; n < 4; n++) begin
                part_q[n] <= 7'd0;
            end
        end else begin
            // start commands and result ring space
            if (cmd_q) begin
                if (held >= 256) begin
                    $error("search: start with %0d records held", held);
                end
                slots.push_back(cmd_slot_q);
            end

            part_error <= part_q[0] != part_q[1] || part_q[0] != part_q[2] || part_q[0] != part_q[3];

            zoom_valid <= 1'b0;
            if (zoom_wait > 1) begin
                zoom_wait <= zoom_wait - 1;
            end else if (zoom_wait == 1) begin
                zoom_wait <= 0;
                zoom_valid <= 1'b1;
                zoom_peak0_h <= current_slot[2:0];
                zoom_peak0_v <= current_slot[4:3] ^ 2'h1;
                zoom_peak1_h <= ~current_slot[2:0];
                zoom_peak1_v <= current_slot[6:5] ^ 2'h2;
            end

            if (part_q[0][6]) begin
                if (!part_q[0][5] && part_q[0][4:0] == 5'd0) begin
                    if (slots.size() == 0) begin
                        $error("search: partials without a start command");
                    end else begin
                        current_slot <= slots.pop_front();
                    end
                    for (int n = 0; n < 4; n++) begin
                        coarse[n] <= part_re_q[n];
                    end
                end
                if (!part_q[0][5] && part_q[0][4:0] == 5'd31) begin
                    zoom_wait <= ZOOM_DELAY;
                end
                if (part_q[0][5] && part_q[0][4:0] == 5'd0) begin
                    beats.push_back({96'd0, current_slot, 7'd0, current_slot[0], 3'd0, coarse[1][4:0], 3'd0, coarse[0][4:0]});
                    beats.push_back({8'd0, coarse[3], 8'd0, coarse[2], 8'd0, coarse[1], 8'd0, coarse[0]});
                    beats.push_back({8'd0, part_re_q[3], 8'd0, part_re_q[2], 8'd0, part_re_q[1], 8'd0, part_re_q[0]});
                    beats.push_back({125'd0, cfg_peak_margin});
                    beats.push_back({16{current_slot}});
                end
            end

            // result output, held until taken
            if (res_valid & res_ready & res_last) begin
                held <= held - 1 + (cmd_q ? 1 : 0);
            end else if (cmd_q) begin
                held <= held + 1;
            end
            if (!res_valid || res_ready) begin
                if (beats.size() > 0) begin
                    res_valid <= 1'b1;
                    res_last <= out_index == 4;
                    res_data <= beats.pop_front();
                    out_index <= out_index == 4 ? 0 : out_index + 1;
                end else begin
                    res_valid <= 1'b0;
                end
            end
        end
    end

endmodule
