// Result header register file of 256 rows, one clock gate per row.
module bre_search_header (
    input  logic       clk,
    input  logic       scan_en,
    input  logic       write_enable,
    input  logic [7:0] write_slot,
    input  logic [4:0] write_peak0,
    input  logic [4:0] write_peak1,
    input  logic       write_flag,
    input  logic [7:0] read_slot,
    output logic       read_match,
    output logic [4:0] read_peak0,
    output logic [4:0] read_peak1,
    output logic       read_flag
);

    // WRITE DECODE
    logic [15:0] write_group;
    logic [15:0] write_row;

    for (genvar index = 0; index < 16; index++) begin : gen_decode
        assign write_group[index] = write_enable && write_slot[7:4] == index;
        assign write_row[index] = write_slot[3:0] == index;
    end

    // ROWS
    logic [255:0]      row_enable;
    logic [255:0]      row_clock;
    logic [255:0][4:0] row_peak0;
    logic [255:0][4:0] row_peak1;
    logic [255:0]      row_flag;

    for (genvar row = 0; row < 256; row++) begin : gen_row
        logic [4:0] header_peak0;
        logic [4:0] header_peak1;
        logic       header_flag;

        assign row_enable[row] = write_group[row / 16] && write_row[row % 16];

        bre_clock_gate u_gate (
            .clk         (clk),
            .enable      (row_enable[row]),
            .test_enable (scan_en),
            .gclk        (row_clock[row])
        );

        always_ff @(posedge row_clock[row]) begin
            header_peak0 <= write_peak0;
            header_peak1 <= write_peak1;
            header_flag <= write_flag;
        end

        assign row_peak0[row] = header_peak0;
        assign row_peak1[row] = header_peak1;
        assign row_flag[row] = header_flag;
    end

    // READ SELECT
    // The row within a group is decoded one cycle early because the low slot
    // bits would otherwise fan out to every row of the file.
    logic [15:0] select_row;
    logic [7:0]  select_slot;

    for (genvar index = 0; index < 16; index++) begin : gen_select
        always_ff @(posedge clk) begin
            select_row[index] <= read_slot[3:0] == index;
        end
    end

    always_ff @(posedge clk) begin
        select_slot <= read_slot;
    end

    // READ, FIRST LEVEL
    logic [15:0][4:0] group_peak0;
    logic [15:0][4:0] group_peak1;
    logic [15:0]      group_flag;
    logic [7:0]       group_slot;

    for (genvar group = 0; group < 16; group++) begin : gen_group
        logic [4:0] peak0;
        logic [4:0] peak1;
        logic       flag;

        always_comb begin
            peak0 = '0;
            peak1 = '0;
            flag = 1'b0;
            for (int row = 0; row < 16; row++) begin
                if (select_row[row]) begin
                    peak0 = peak0 | row_peak0[group * 16 + row];
                    peak1 = peak1 | row_peak1[group * 16 + row];
                    flag = flag | row_flag[group * 16 + row];
                end
            end
        end

        always_ff @(posedge clk) begin
            group_peak0[group] <= peak0;
            group_peak1[group] <= peak1;
            group_flag[group] <= flag;
        end
    end

    always_ff @(posedge clk) begin
        group_slot <= select_slot;
    end

    // READ, SECOND LEVEL
    // A record starts when the first level holds its slot, because its header
    // beat is taken from the second level in the following cycle.
    always_ff @(posedge clk) begin
        read_peak0 <= group_peak0[group_slot[7:4]];
        read_peak1 <= group_peak1[group_slot[7:4]];
        read_flag <= group_flag[group_slot[7:4]];
    end

    assign read_match = group_slot == read_slot;

endmodule
