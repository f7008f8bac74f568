// Clock gate, one kit integrated clock gating cell.
module clock_gate (
    input  logic clock_in,
    input  logic enable,
    input  logic test_enable,
    output logic clock_out
);

    ICGx2_ASAP7_75t_L icg (
        .CLK (clock_in),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(clock_out)
    );

endmodule
