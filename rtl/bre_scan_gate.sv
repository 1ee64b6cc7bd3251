// Scan-in gate of a partition, closed while scan shift is off.
module bre_scan_gate (
    input  logic scan_en,
    input  logic chain_in,
    output logic chain_out
);

    AND2x2_ASAP7_75t_R u_and (
        .A (chain_in),
        .B (scan_en),
        .Y (chain_out)
    );

endmodule
