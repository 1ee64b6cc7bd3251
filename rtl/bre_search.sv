// Beam-search partition: powers, peak search, zoom starts and result records.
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

    // RESET REGISTER
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // SCAN
    // Chains are stitched after synthesis.
    assign scan_out = '0;

    // INPUT REGISTER
    logic              command_valid;
    logic [7:0]        command_slot;
    logic [3:0]        input_valid;
    logic [3:0]        input_zoom;
    logic [3:0][4:0]   input_beam;
    logic [3:0][23:0]  input_re;
    logic [3:0][23:0]  input_im;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            command_valid <= 1'b0;
            input_valid <= '0;
        end else begin
            command_valid <= cmd_valid;
            input_valid <= {part3_valid, part2_valid, part1_valid, part0_valid};
        end
    end

    always_ff @(posedge clk) begin
        command_slot <= cmd_slot;
        input_zoom <= {part3_zoom, part2_zoom, part1_zoom, part0_zoom};
        input_beam <= {part3_beam, part2_beam, part1_beam, part0_beam};
        input_re <= {part3_re, part2_re, part1_re, part0_re};
        input_im <= {part3_im, part2_im, part1_im, part0_im};
    end

    // RESERVED PEAK MARGIN
    // Kept without loads so that the peak-rule revision finds its register in place.
    (* keep *)
    logic [2:0] peak_margin;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            peak_margin <= '0;
        end else begin
            peak_margin <= cfg_peak_margin;
        end
    end

    // STREAM ALIGNMENT
    // Slice 0 is the reference. Beam and zoom are compared only while its
    // partial is valid, because idle values of the partial buses are not defined.
    logic valid_mismatch;
    logic zoom_mismatch;
    logic beam_mismatch;

    assign valid_mismatch = input_valid != {4{input_valid[0]}};
    assign zoom_mismatch = input_zoom != {4{input_zoom[0]}};
    assign beam_mismatch = input_beam != {4{input_beam[0]}};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            part_error <= 1'b0;
        end else begin
            part_error <= valid_mismatch || (input_valid[0] && (zoom_mismatch || beam_mismatch));
        end
    end

    // POLARIZATION SUMS
    logic [24:0]        full_re0;
    logic [24:0]        full_im0;
    logic [24:0]        full_re1;
    logic [24:0]        full_im1;
    logic               sum_valid;
    logic               sum_zoom;
    logic [4:0]         sum_beam;
    logic signed [15:0] sum_re0;
    logic signed [15:0] sum_im0;
    logic signed [15:0] sum_re1;
    logic signed [15:0] sum_im1;

    assign full_re0 = {input_re[0][23], input_re[0]} + {input_re[1][23], input_re[1]};
    assign full_im0 = {input_im[0][23], input_im[0]} + {input_im[1][23], input_im[1]};
    assign full_re1 = {input_re[2][23], input_re[2]} + {input_re[3][23], input_re[3]};
    assign full_im1 = {input_im[2][23], input_im[2]} + {input_im[3][23], input_im[3]};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= input_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        sum_zoom <= input_zoom[0];
        sum_beam <= input_beam[0];
        sum_re0 <= full_re0[24:9];
        sum_im0 <= full_im0[24:9];
        sum_re1 <= full_re1[24:9];
        sum_im1 <= full_im1[24:9];
    end

    // POWER
    logic        power_valid;
    logic        power_zoom;
    logic [4:0]  power_beam;
    logic [30:0] power;

    bre_search_power u_power (
        .clk         (clk),
        .rst_n       (reset_n),
        .sum_valid   (sum_valid),
        .sum_zoom    (sum_zoom),
        .sum_beam    (sum_beam),
        .sum_re0     (sum_re0),
        .sum_im0     (sum_im0),
        .sum_re1     (sum_re1),
        .sum_im1     (sum_im1),
        .power_valid (power_valid),
        .power_zoom  (power_zoom),
        .power_beam  (power_beam),
        .power       (power)
    );

    // PEAK SEARCH
    logic       peak_valid;
    logic [4:0] peak0_beam;
    logic [4:0] peak1_beam;

    bre_search_peaks u_peaks (
        .clk          (clk),
        .rst_n        (reset_n),
        .power_valid  (power_valid),
        .power_zoom   (power_zoom),
        .power_beam   (power_beam),
        .power        (power),
        .peak_valid   (peak_valid),
        .peak0_beam   (peak0_beam),
        .peak1_beam   (peak1_beam),
        .zoom_valid   (zoom_valid),
        .zoom_peak0_h (zoom_peak0_h),
        .zoom_peak0_v (zoom_peak0_v),
        .zoom_peak1_h (zoom_peak1_h),
        .zoom_peak1_v (zoom_peak1_v)
    );

    // RESULT SLOT
    // A command waits until the first coarse partial of its snapshot. The last
    // power write of a snapshot ends well before the next first coarse partial.
    logic [7:0] waiting_slot;
    logic [7:0] active_slot;
    logic       snapshot_start;

    assign snapshot_start = input_valid[0] && !input_zoom[0] && input_beam[0] == 5'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            waiting_slot <= '0;
            active_slot <= '0;
        end else begin
            if (command_valid) begin
                waiting_slot <= command_slot;
            end
            if (snapshot_start) begin
                active_slot <= waiting_slot;
            end
        end
    end

    // POWER WORDS
    logic         refined;
    logic [127:0] word_data;
    logic         write_valid;
    logic [1:0]   write_bank;

    assign refined = power_valid && power_zoom;

    for (genvar lane = 0; lane < 8; lane++) begin : gen_word
        always_ff @(posedge clk) begin
            if (refined && power_beam[2:0] == lane) begin
                word_data[16 * lane +: 16] <= power[30:15];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= refined && power_beam[2:0] == 3'd7;
        end
    end

    always_ff @(posedge clk) begin
        write_bank <= power_beam[4:3];
    end

    // HEADER STORE
    // The flag column is written from a kept tie cell so that its rows and the
    // read bit survive synthesis for the peak-rule revision.
    logic       flag_source;
    logic [7:0] header_slot;
    logic       header_match;
    logic [4:0] header_peak0;
    logic [4:0] header_peak1;
    logic       header_flag;

    (* keep *)
    TIELOx1_ASAP7_75t_R u_flag_tie (
        .L (flag_source)
    );

    // The resizer leaves a tie's net alone, so a kept buffer takes the 256
    // column loads and the placement flow can build a tree behind it.
    logic flag_write;

    (* keep *)
    BUFx2_ASAP7_75t_R u_flag_buffer (
        .A (flag_source),
        .Y (flag_write)
    );

    bre_search_header u_header (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (peak_valid),
        .write_slot   (active_slot),
        .write_peak0  (peak0_beam),
        .write_peak1  (peak1_beam),
        .write_flag   (flag_write),
        .read_slot    (header_slot),
        .read_match   (header_match),
        .read_peak0   (header_peak0),
        .read_peak1   (header_peak1),
        .read_flag    (header_flag)
    );

    // POWER STORE
    // A power write takes its SRAM for the cycle. The output stage sees
    // write_bank and holds a read of that SRAM until the next cycle.
    logic [3:0]        read_enable;
    logic [7:0]        read_slot;
    logic [3:0]        sram_write;
    logic [3:0]        sram_enable;
    logic [3:0][7:0]   sram_address;
    logic [3:0][127:0] sram_data;

    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
        assign sram_write[bank] = write_valid && write_bank == bank;
        assign sram_enable[bank] = sram_write[bank] || read_enable[bank];
        assign sram_address[bank] = sram_write[bank] ? active_slot : read_slot;
    end

    bre_sram_256x128 u_sram0 (
        .clk   (clk),
        .ce    (sram_enable[0]),
        .we    (sram_write[0]),
        .addr  (sram_address[0]),
        .wdata (word_data),
        .rdata (sram_data[0])
    );

    bre_sram_256x128 u_sram1 (
        .clk   (clk),
        .ce    (sram_enable[1]),
        .we    (sram_write[1]),
        .addr  (sram_address[1]),
        .wdata (word_data),
        .rdata (sram_data[1])
    );

    bre_sram_256x128 u_sram2 (
        .clk   (clk),
        .ce    (sram_enable[2]),
        .we    (sram_write[2]),
        .addr  (sram_address[2]),
        .wdata (word_data),
        .rdata (sram_data[2])
    );

    bre_sram_256x128 u_sram3 (
        .clk   (clk),
        .ce    (sram_enable[3]),
        .we    (sram_write[3]),
        .addr  (sram_address[3]),
        .wdata (word_data),
        .rdata (sram_data[3])
    );

    // OUTPUT STAGE
    bre_search_output u_output (
        .clk              (clk),
        .rst_n            (reset_n),
        .record_done      (sram_write[3]),
        .record_done_slot (active_slot),
        .header_slot      (header_slot),
        .header_match     (header_match),
        .header_peak0     (header_peak0),
        .header_peak1     (header_peak1),
        .header_flag      (header_flag),
        .write_valid      (write_valid),
        .write_bank       (write_bank),
        .read_enable      (read_enable),
        .read_slot        (read_slot),
        .read_data        (sram_data),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_last         (res_last),
        .res_data         (res_data)
    );

endmodule
